# Revision B: 120 MHz by a timing ECO on the routed revision A database
# (make revb, eco/timing_eco.tcl). Same limits as revision A; the functional
# mode is signed off at 8.333 ns, and [frozen] holds the ECO to revision A's
# logic, pins, outline and clock tree.
include = "signoff/jessore_pdet.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/results/ihp-sg13g2/jessore_pdet/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jessore_pdet/revb/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jessore_pdet/revb/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jessore_pdet.sdc"]
vars = { MODE = "func", CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/jessore_pdet.sdc"]
vars = { MODE = "shift" }

# clock pins: the chip's clock tree ends in its strongest legal buffer
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "sg13g2_buf_8"

# rf neighbour: its interface registers drive through a buffer of its own
[[timing.port]]
name = ["adc_*", "agc_*", "rst_n"]
driver = "sg13g2_buf_4"
load_ff = 10

# demodulator: abutting block, short wires
[[timing.port]]
name = ["evt_*", "rpl_*"]
driver = "sg13g2_buf_4"
load_ff = 10

# host: the apb interconnect
[[timing.port]]
name = ["apb_*"]
driver = "sg13g2_buf_4"
load_ff = 10

# test controls and chains from the chip's test controller
[[timing.port]]
name = ["scan_*", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

# chain budgets, chosen for the tester: 40% of the shift clock each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# in shift the functional ports keep their functional percentages
[[timing.port]]
name = ["adc_*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["agc_*"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["evt_*", "rpl_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan flops and chain outputs are added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after floorplanning and stitched into chains after global placement"

# record fields that the format leaves at 0: kinds are 1 to 3 and sources 0 to 3
[[allow]]
what = "constant_output"
names = ["evt_data[58]", "evt_data[59]", "evt_data[62]", "evt_data[63]"]
reason = "the record kind (bits 63:60) is 1, 2 or 3 and the source (bits 59:56) is a lane, phase or SF offset below 4, so these bits are 0 in every record"

# benches of the same top beside the locked one
[[extra_bench]]
top = "pdet_chirp_tb"
files = ["tests/pdet_chirp_tb.sv"]
inc = ["tb"]
plusargs = ["+test=full +case=chirp_full_d1", "+test=full +case=chirp_full_d2", "+test=full +case=chirp_full_d4",
            "+test=reset_in_load +load=1 +stall=40", "+test=reset_in_load +load=2 +stall=40"]

# port-level rules: apb answers across a core reset, the manual agc code
# with the front end idle, a chirp record discarded at its source, and the
# discriminator held near 0, where the records follow its lowest bits
[[extra_bench]]
top = "pdet_port_tb"
files = ["tests/pdet_port_tb.sv"]
inc = ["tb"]
plusargs = ["+test=read_across_reset +apb_ns=25", "+test=read_across_reset +apb_ns=34",
            "+test=read_across_reset +apb_ns=56", "+test=read_across_reset +apb_ns=82",
            "+test=read_across_reset +apb_ns=95", "+test=agc_manual_idle",
            "+test=chirp_disable_waiting", "+test=case +case=freq_near_zero"]

# the ECO only resizes cells and adds buffers: RTL, SRAM placement, pins,
# power grid and clock gates stay as revision A has them
[frozen]
start = "build/flow/results/ihp-sg13g2/jessore_pdet/reva/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is revision A with timing repair only, at most 2% of instances added, resized or moved"

# resets in functional mode: each reaches only its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in its own clock domain"

# in test mode both resets bypass their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "with test_mode high the resets come straight from the pins, which the tester holds inactive during shift"

# apb crossing: request and acknowledge of the four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xreq", "u_regs.xack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

# reset flags between the two halves
[[crossing]]
scheme = "synchroniser"
from = ["u_power.core_reset_flag", "u_power.u_core_reset_seen.q", "u_power.u_apb_reset_sync.stage2"]
reason = "core reset flag, its acknowledge and the apb reset, each through a two-flop synchronizer"

# request and response words, held while the handshake is in flight
[[crossing]]
scheme = "qualified"
from = ["u_apb.xwrite", "u_apb.xaddr", "u_apb.xwdata", "u_regs.xrdata", "u_regs.xerr"]
reason = "loaded before the request (or acknowledge) is raised and held until the other side has used it; none of these registers has a reset, so neither reset alone changes them while the handshake is in flight"

# Static drop is fed where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps. The chip grid is taken at the block's 75.6 um pitch, in
# VDD and VSS pairs 4.4 um apart (scripts/feed_points.tcl).
[power]
workload = "test=workload +period_ns=8.333"
sources.VDD = [
  ["TopMetal1", 35.76, 33.60], ["TopMetal1", 35.76, 109.20], ["TopMetal1", 35.76, 184.80], ["TopMetal1", 35.76, 260.40],
  ["TopMetal1", 35.76, 336.00], ["TopMetal1", 35.76, 411.60], ["TopMetal1", 35.76, 487.20], ["TopMetal1", 35.76, 562.80],
  ["TopMetal1", 35.76, 638.40], ["TopMetal1", 35.76, 714.00], ["TopMetal1", 35.76, 789.60], ["TopMetal1", 35.76, 865.20],
  ["TopMetal1", 35.76, 940.80], ["TopMetal1", 35.76, 1016.40], ["TopMetal1", 35.76, 1092.00], ["TopMetal1", 35.76, 1167.60],
  ["TopMetal1", 35.76, 1243.20], ["TopMetal1", 35.76, 1318.80], ["TopMetal1", 35.76, 1394.40], ["TopMetal1", 111.36, 33.60],
  ["TopMetal1", 111.36, 109.20], ["TopMetal1", 111.36, 184.80], ["TopMetal1", 111.36, 260.40], ["TopMetal1", 111.36, 336.00],
  ["TopMetal1", 111.36, 411.60], ["TopMetal1", 111.36, 487.20], ["TopMetal1", 111.36, 562.80], ["TopMetal1", 111.36, 638.40],
  ["TopMetal1", 111.36, 714.00], ["TopMetal1", 111.36, 789.60], ["TopMetal1", 111.36, 865.20], ["TopMetal1", 111.36, 940.80],
  ["TopMetal1", 111.36, 1016.40], ["TopMetal1", 111.36, 1092.00], ["TopMetal1", 111.36, 1167.60], ["TopMetal1", 111.36, 1243.20],
  ["TopMetal1", 111.36, 1318.80], ["TopMetal1", 111.36, 1394.40], ["TopMetal1", 186.96, 33.60], ["TopMetal1", 186.96, 109.20],
  ["TopMetal1", 186.96, 184.80], ["TopMetal1", 186.96, 260.40], ["TopMetal1", 186.96, 336.00], ["TopMetal1", 186.96, 411.60],
  ["TopMetal1", 186.96, 487.20], ["TopMetal1", 186.96, 562.80], ["TopMetal1", 186.96, 638.40], ["TopMetal1", 186.96, 714.00],
  ["TopMetal1", 186.96, 789.60], ["TopMetal1", 186.96, 865.20], ["TopMetal1", 186.96, 940.80], ["TopMetal1", 186.96, 1016.40],
  ["TopMetal1", 186.96, 1092.00], ["TopMetal1", 186.96, 1167.60], ["TopMetal1", 186.96, 1243.20], ["TopMetal1", 186.96, 1318.80],
  ["TopMetal1", 186.96, 1394.40], ["TopMetal1", 262.56, 33.60], ["TopMetal1", 262.56, 109.20], ["TopMetal1", 262.56, 184.80],
  ["TopMetal1", 262.56, 260.40], ["TopMetal1", 262.56, 336.00], ["TopMetal1", 262.56, 411.60], ["TopMetal1", 262.56, 487.20],
  ["TopMetal1", 262.56, 562.80], ["TopMetal1", 262.56, 638.40], ["TopMetal1", 262.56, 714.00], ["TopMetal1", 262.56, 789.60],
  ["TopMetal1", 262.56, 865.20], ["TopMetal1", 262.56, 940.80], ["TopMetal1", 262.56, 1016.40], ["TopMetal1", 262.56, 1092.00],
  ["TopMetal1", 262.56, 1167.60], ["TopMetal1", 262.56, 1243.20], ["TopMetal1", 262.56, 1318.80], ["TopMetal1", 262.56, 1394.40],
  ["TopMetal1", 338.16, 33.60], ["TopMetal1", 338.16, 109.20], ["TopMetal1", 338.16, 184.80], ["TopMetal1", 338.16, 260.40],
  ["TopMetal1", 338.16, 336.00], ["TopMetal1", 338.16, 411.60], ["TopMetal1", 338.16, 487.20], ["TopMetal1", 338.16, 562.80],
  ["TopMetal1", 338.16, 638.40], ["TopMetal1", 338.16, 714.00], ["TopMetal1", 338.16, 789.60], ["TopMetal1", 338.16, 865.20],
  ["TopMetal1", 338.16, 940.80], ["TopMetal1", 338.16, 1016.40], ["TopMetal1", 338.16, 1092.00], ["TopMetal1", 338.16, 1167.60],
  ["TopMetal1", 338.16, 1243.20], ["TopMetal1", 338.16, 1318.80], ["TopMetal1", 338.16, 1394.40], ["TopMetal1", 413.76, 33.60],
  ["TopMetal1", 413.76, 109.20], ["TopMetal1", 413.76, 184.80], ["TopMetal1", 413.76, 260.40], ["TopMetal1", 413.76, 336.00],
  ["TopMetal1", 413.76, 411.60], ["TopMetal1", 413.76, 487.20], ["TopMetal1", 413.76, 562.80], ["TopMetal1", 413.76, 638.40],
  ["TopMetal1", 413.76, 714.00], ["TopMetal1", 413.76, 789.60], ["TopMetal1", 413.76, 865.20], ["TopMetal1", 413.76, 940.80],
  ["TopMetal1", 413.76, 1016.40], ["TopMetal1", 413.76, 1092.00], ["TopMetal1", 413.76, 1167.60], ["TopMetal1", 413.76, 1243.20],
  ["TopMetal1", 413.76, 1318.80], ["TopMetal1", 413.76, 1394.40], ["TopMetal1", 489.36, 33.60], ["TopMetal1", 489.36, 109.20],
  ["TopMetal1", 489.36, 184.80], ["TopMetal1", 489.36, 260.40], ["TopMetal1", 489.36, 336.00], ["TopMetal1", 489.36, 411.60],
  ["TopMetal1", 489.36, 487.20], ["TopMetal1", 489.36, 562.80], ["TopMetal1", 489.36, 638.40], ["TopMetal1", 489.36, 714.00],
  ["TopMetal1", 489.36, 789.60], ["TopMetal1", 489.36, 865.20], ["TopMetal1", 489.36, 940.80], ["TopMetal1", 489.36, 1016.40],
  ["TopMetal1", 489.36, 1092.00], ["TopMetal1", 489.36, 1167.60], ["TopMetal1", 489.36, 1243.20], ["TopMetal1", 489.36, 1318.80],
  ["TopMetal1", 489.36, 1394.40], ["TopMetal1", 564.96, 33.60], ["TopMetal1", 564.96, 109.20], ["TopMetal1", 564.96, 184.80],
  ["TopMetal1", 564.96, 260.40], ["TopMetal1", 564.96, 336.00], ["TopMetal1", 564.96, 411.60], ["TopMetal1", 564.96, 487.20],
  ["TopMetal1", 564.96, 562.80], ["TopMetal1", 564.96, 638.40], ["TopMetal1", 564.96, 714.00], ["TopMetal1", 564.96, 789.60],
  ["TopMetal1", 564.96, 865.20], ["TopMetal1", 564.96, 940.80], ["TopMetal1", 564.96, 1016.40], ["TopMetal1", 564.96, 1092.00],
  ["TopMetal1", 564.96, 1167.60], ["TopMetal1", 564.96, 1243.20], ["TopMetal1", 564.96, 1318.80], ["TopMetal1", 564.96, 1394.40],
  ["TopMetal1", 640.56, 33.60], ["TopMetal1", 640.56, 109.20], ["TopMetal1", 640.56, 184.80], ["TopMetal1", 640.56, 260.40],
  ["TopMetal1", 640.56, 336.00], ["TopMetal1", 640.56, 411.60], ["TopMetal1", 640.56, 487.20], ["TopMetal1", 640.56, 562.80],
  ["TopMetal1", 640.56, 638.40], ["TopMetal1", 640.56, 714.00], ["TopMetal1", 640.56, 789.60], ["TopMetal1", 640.56, 865.20],
  ["TopMetal1", 640.56, 940.80], ["TopMetal1", 640.56, 1016.40], ["TopMetal1", 640.56, 1092.00], ["TopMetal1", 640.56, 1167.60],
  ["TopMetal1", 640.56, 1243.20], ["TopMetal1", 640.56, 1318.80], ["TopMetal1", 640.56, 1394.40], ["TopMetal1", 716.16, 33.60],
  ["TopMetal1", 716.16, 109.20], ["TopMetal1", 716.16, 184.80], ["TopMetal1", 716.16, 260.40], ["TopMetal1", 716.16, 336.00],
  ["TopMetal1", 716.16, 411.60], ["TopMetal1", 716.16, 487.20], ["TopMetal1", 716.16, 562.80], ["TopMetal1", 716.16, 638.40],
  ["TopMetal1", 716.16, 714.00], ["TopMetal1", 716.16, 789.60], ["TopMetal1", 716.16, 865.20], ["TopMetal1", 716.16, 940.80],
  ["TopMetal1", 716.16, 1016.40], ["TopMetal1", 716.16, 1092.00], ["TopMetal1", 716.16, 1167.60], ["TopMetal1", 716.16, 1243.20],
  ["TopMetal1", 716.16, 1318.80], ["TopMetal1", 716.16, 1394.40], ["TopMetal1", 791.76, 33.60], ["TopMetal1", 791.76, 109.20],
  ["TopMetal1", 791.76, 184.80], ["TopMetal1", 791.76, 260.40], ["TopMetal1", 791.76, 336.00], ["TopMetal1", 791.76, 411.60],
  ["TopMetal1", 791.76, 487.20], ["TopMetal1", 791.76, 562.80], ["TopMetal1", 791.76, 638.40], ["TopMetal1", 791.76, 714.00],
  ["TopMetal1", 791.76, 789.60], ["TopMetal1", 791.76, 865.20], ["TopMetal1", 791.76, 940.80], ["TopMetal1", 791.76, 1016.40],
  ["TopMetal1", 791.76, 1092.00], ["TopMetal1", 791.76, 1167.60], ["TopMetal1", 791.76, 1243.20], ["TopMetal1", 791.76, 1318.80],
  ["TopMetal1", 791.76, 1394.40], ["TopMetal1", 867.36, 33.60], ["TopMetal1", 867.36, 109.20], ["TopMetal1", 867.36, 184.80],
  ["TopMetal1", 867.36, 260.40], ["TopMetal1", 867.36, 336.00], ["TopMetal1", 867.36, 411.60], ["TopMetal1", 867.36, 487.20],
  ["TopMetal1", 867.36, 562.80], ["TopMetal1", 867.36, 638.40], ["TopMetal1", 867.36, 714.00], ["TopMetal1", 867.36, 789.60],
  ["TopMetal1", 867.36, 865.20], ["TopMetal1", 867.36, 940.80], ["TopMetal1", 867.36, 1016.40], ["TopMetal1", 867.36, 1092.00],
  ["TopMetal1", 867.36, 1167.60], ["TopMetal1", 867.36, 1243.20], ["TopMetal1", 867.36, 1318.80], ["TopMetal1", 867.36, 1394.40],
  ["TopMetal1", 942.96, 33.60], ["TopMetal1", 942.96, 109.20], ["TopMetal1", 942.96, 184.80], ["TopMetal1", 942.96, 260.40],
  ["TopMetal1", 942.96, 336.00], ["TopMetal1", 942.96, 411.60], ["TopMetal1", 942.96, 487.20], ["TopMetal1", 942.96, 562.80],
  ["TopMetal1", 942.96, 638.40], ["TopMetal1", 942.96, 714.00], ["TopMetal1", 942.96, 789.60], ["TopMetal1", 942.96, 865.20],
  ["TopMetal1", 942.96, 940.80], ["TopMetal1", 942.96, 1016.40], ["TopMetal1", 942.96, 1092.00], ["TopMetal1", 942.96, 1167.60],
  ["TopMetal1", 942.96, 1243.20], ["TopMetal1", 942.96, 1318.80], ["TopMetal1", 942.96, 1394.40], ["TopMetal1", 1018.56, 33.60],
  ["TopMetal1", 1018.56, 109.20], ["TopMetal1", 1018.56, 184.80], ["TopMetal1", 1018.56, 260.40], ["TopMetal1", 1018.56, 336.00],
  ["TopMetal1", 1018.56, 411.60], ["TopMetal1", 1018.56, 487.20], ["TopMetal1", 1018.56, 562.80], ["TopMetal1", 1018.56, 638.40],
  ["TopMetal1", 1018.56, 714.00], ["TopMetal1", 1018.56, 789.60], ["TopMetal1", 1018.56, 865.20], ["TopMetal1", 1018.56, 940.80],
  ["TopMetal1", 1018.56, 1016.40], ["TopMetal1", 1018.56, 1092.00], ["TopMetal1", 1018.56, 1167.60], ["TopMetal1", 1018.56, 1243.20],
  ["TopMetal1", 1018.56, 1318.80], ["TopMetal1", 1018.56, 1394.40], ["TopMetal1", 1094.16, 33.60], ["TopMetal1", 1094.16, 109.20],
  ["TopMetal1", 1094.16, 184.80], ["TopMetal1", 1094.16, 260.40], ["TopMetal1", 1094.16, 336.00], ["TopMetal1", 1094.16, 411.60],
  ["TopMetal1", 1094.16, 487.20], ["TopMetal1", 1094.16, 562.80], ["TopMetal1", 1094.16, 638.40], ["TopMetal1", 1094.16, 714.00],
  ["TopMetal1", 1094.16, 789.60], ["TopMetal1", 1094.16, 865.20], ["TopMetal1", 1094.16, 940.80], ["TopMetal1", 1094.16, 1016.40],
  ["TopMetal1", 1094.16, 1092.00], ["TopMetal1", 1094.16, 1167.60], ["TopMetal1", 1094.16, 1243.20], ["TopMetal1", 1094.16, 1318.80],
  ["TopMetal1", 1094.16, 1394.40], ["TopMetal1", 1169.76, 33.60], ["TopMetal1", 1169.76, 109.20], ["TopMetal1", 1169.76, 184.80],
  ["TopMetal1", 1169.76, 260.40], ["TopMetal1", 1169.76, 336.00], ["TopMetal1", 1169.76, 411.60], ["TopMetal1", 1169.76, 487.20],
  ["TopMetal1", 1169.76, 562.80], ["TopMetal1", 1169.76, 638.40], ["TopMetal1", 1169.76, 714.00], ["TopMetal1", 1169.76, 789.60],
  ["TopMetal1", 1169.76, 865.20], ["TopMetal1", 1169.76, 940.80], ["TopMetal1", 1169.76, 1016.40], ["TopMetal1", 1169.76, 1092.00],
  ["TopMetal1", 1169.76, 1167.60], ["TopMetal1", 1169.76, 1243.20], ["TopMetal1", 1169.76, 1318.80], ["TopMetal1", 1169.76, 1394.40],
  ["TopMetal1", 1245.36, 33.60], ["TopMetal1", 1245.36, 109.20], ["TopMetal1", 1245.36, 184.80], ["TopMetal1", 1245.36, 260.40],
  ["TopMetal1", 1245.36, 336.00], ["TopMetal1", 1245.36, 411.60], ["TopMetal1", 1245.36, 487.20], ["TopMetal1", 1245.36, 562.80],
  ["TopMetal1", 1245.36, 638.40], ["TopMetal1", 1245.36, 714.00], ["TopMetal1", 1245.36, 789.60], ["TopMetal1", 1245.36, 865.20],
  ["TopMetal1", 1245.36, 940.80], ["TopMetal1", 1245.36, 1016.40], ["TopMetal1", 1245.36, 1092.00], ["TopMetal1", 1245.36, 1167.60],
  ["TopMetal1", 1245.36, 1243.20], ["TopMetal1", 1245.36, 1318.80], ["TopMetal1", 1245.36, 1394.40], ["TopMetal1", 1320.96, 33.60],
  ["TopMetal1", 1320.96, 109.20], ["TopMetal1", 1320.96, 184.80], ["TopMetal1", 1320.96, 260.40], ["TopMetal1", 1320.96, 336.00],
  ["TopMetal1", 1320.96, 411.60], ["TopMetal1", 1320.96, 487.20], ["TopMetal1", 1320.96, 562.80], ["TopMetal1", 1320.96, 638.40],
  ["TopMetal1", 1320.96, 714.00], ["TopMetal1", 1320.96, 789.60], ["TopMetal1", 1320.96, 865.20], ["TopMetal1", 1320.96, 940.80],
  ["TopMetal1", 1320.96, 1016.40], ["TopMetal1", 1320.96, 1092.00], ["TopMetal1", 1320.96, 1167.60], ["TopMetal1", 1320.96, 1243.20],
  ["TopMetal1", 1320.96, 1318.80], ["TopMetal1", 1320.96, 1394.40], ["TopMetal1", 1396.56, 33.60], ["TopMetal1", 1396.56, 109.20],
  ["TopMetal1", 1396.56, 184.80], ["TopMetal1", 1396.56, 260.40], ["TopMetal1", 1396.56, 336.00], ["TopMetal1", 1396.56, 411.60],
  ["TopMetal1", 1396.56, 487.20], ["TopMetal1", 1396.56, 562.80], ["TopMetal1", 1396.56, 638.40], ["TopMetal1", 1396.56, 714.00],
  ["TopMetal1", 1396.56, 789.60], ["TopMetal1", 1396.56, 865.20], ["TopMetal1", 1396.56, 940.80], ["TopMetal1", 1396.56, 1016.40],
  ["TopMetal1", 1396.56, 1092.00], ["TopMetal1", 1396.56, 1167.60], ["TopMetal1", 1396.56, 1243.20], ["TopMetal1", 1396.56, 1318.80],
  ["TopMetal1", 1396.56, 1394.40], ["TopMetal1", 1472.16, 33.60], ["TopMetal1", 1472.16, 109.20], ["TopMetal1", 1472.16, 184.80],
  ["TopMetal1", 1472.16, 260.40], ["TopMetal1", 1472.16, 336.00], ["TopMetal1", 1472.16, 411.60], ["TopMetal1", 1472.16, 487.20],
  ["TopMetal1", 1472.16, 562.80], ["TopMetal1", 1472.16, 638.40], ["TopMetal1", 1472.16, 714.00], ["TopMetal1", 1472.16, 789.60],
  ["TopMetal1", 1472.16, 865.20], ["TopMetal1", 1472.16, 940.80], ["TopMetal1", 1472.16, 1016.40], ["TopMetal1", 1472.16, 1092.00],
  ["TopMetal1", 1472.16, 1167.60], ["TopMetal1", 1472.16, 1243.20], ["TopMetal1", 1472.16, 1318.80], ["TopMetal1", 1472.16, 1394.40],
  ["TopMetal1", 1547.76, 33.60], ["TopMetal1", 1547.76, 109.20], ["TopMetal1", 1547.76, 184.80], ["TopMetal1", 1547.76, 260.40],
  ["TopMetal1", 1547.76, 336.00], ["TopMetal1", 1547.76, 411.60], ["TopMetal1", 1547.76, 487.20], ["TopMetal1", 1547.76, 562.80],
  ["TopMetal1", 1547.76, 638.40], ["TopMetal1", 1547.76, 714.00], ["TopMetal1", 1547.76, 789.60], ["TopMetal1", 1547.76, 865.20],
  ["TopMetal1", 1547.76, 940.80], ["TopMetal1", 1547.76, 1016.40], ["TopMetal1", 1547.76, 1092.00], ["TopMetal1", 1547.76, 1167.60],
  ["TopMetal1", 1547.76, 1243.20], ["TopMetal1", 1547.76, 1318.80], ["TopMetal1", 1547.76, 1394.40], ["TopMetal1", 1623.36, 33.60],
  ["TopMetal1", 1623.36, 109.20], ["TopMetal1", 1623.36, 184.80], ["TopMetal1", 1623.36, 260.40], ["TopMetal1", 1623.36, 336.00],
  ["TopMetal1", 1623.36, 411.60], ["TopMetal1", 1623.36, 487.20], ["TopMetal1", 1623.36, 562.80], ["TopMetal1", 1623.36, 638.40],
  ["TopMetal1", 1623.36, 714.00], ["TopMetal1", 1623.36, 789.60], ["TopMetal1", 1623.36, 865.20], ["TopMetal1", 1623.36, 940.80],
  ["TopMetal1", 1623.36, 1016.40], ["TopMetal1", 1623.36, 1092.00], ["TopMetal1", 1623.36, 1167.60], ["TopMetal1", 1623.36, 1243.20],
  ["TopMetal1", 1623.36, 1318.80], ["TopMetal1", 1623.36, 1394.40], ["TopMetal1", 1698.96, 33.60], ["TopMetal1", 1698.96, 109.20],
  ["TopMetal1", 1698.96, 184.80], ["TopMetal1", 1698.96, 260.40], ["TopMetal1", 1698.96, 336.00], ["TopMetal1", 1698.96, 411.60],
  ["TopMetal1", 1698.96, 487.20], ["TopMetal1", 1698.96, 562.80], ["TopMetal1", 1698.96, 638.40], ["TopMetal1", 1698.96, 714.00],
  ["TopMetal1", 1698.96, 789.60], ["TopMetal1", 1698.96, 865.20], ["TopMetal1", 1698.96, 940.80], ["TopMetal1", 1698.96, 1016.40],
  ["TopMetal1", 1698.96, 1092.00], ["TopMetal1", 1698.96, 1167.60], ["TopMetal1", 1698.96, 1243.20], ["TopMetal1", 1698.96, 1318.80],
  ["TopMetal1", 1698.96, 1394.40], ["TopMetal1", 1774.56, 33.60], ["TopMetal1", 1774.56, 109.20], ["TopMetal1", 1774.56, 184.80],
  ["TopMetal1", 1774.56, 260.40], ["TopMetal1", 1774.56, 336.00], ["TopMetal1", 1774.56, 411.60], ["TopMetal1", 1774.56, 487.20],
  ["TopMetal1", 1774.56, 562.80], ["TopMetal1", 1774.56, 638.40], ["TopMetal1", 1774.56, 714.00], ["TopMetal1", 1774.56, 789.60],
  ["TopMetal1", 1774.56, 865.20], ["TopMetal1", 1774.56, 940.80], ["TopMetal1", 1774.56, 1016.40], ["TopMetal1", 1774.56, 1092.00],
  ["TopMetal1", 1774.56, 1167.60], ["TopMetal1", 1774.56, 1243.20], ["TopMetal1", 1774.56, 1318.80], ["TopMetal1", 1774.56, 1394.40],
  ["TopMetal1", 1850.16, 33.60], ["TopMetal1", 1850.16, 109.20], ["TopMetal1", 1850.16, 184.80], ["TopMetal1", 1850.16, 260.40],
  ["TopMetal1", 1850.16, 336.00], ["TopMetal1", 1850.16, 411.60], ["TopMetal1", 1850.16, 487.20], ["TopMetal1", 1850.16, 562.80],
  ["TopMetal1", 1850.16, 638.40], ["TopMetal1", 1850.16, 714.00], ["TopMetal1", 1850.16, 789.60], ["TopMetal1", 1850.16, 865.20],
  ["TopMetal1", 1850.16, 940.80], ["TopMetal1", 1850.16, 1016.40], ["TopMetal1", 1850.16, 1092.00], ["TopMetal1", 1850.16, 1167.60],
  ["TopMetal1", 1850.16, 1243.20], ["TopMetal1", 1850.16, 1318.80], ["TopMetal1", 1850.16, 1394.40], ["TopMetal1", 1925.76, 33.60],
  ["TopMetal1", 1925.76, 109.20], ["TopMetal1", 1925.76, 184.80], ["TopMetal1", 1925.76, 260.40], ["TopMetal1", 1925.76, 336.00],
  ["TopMetal1", 1925.76, 411.60], ["TopMetal1", 1925.76, 487.20], ["TopMetal1", 1925.76, 562.80], ["TopMetal1", 1925.76, 638.40],
  ["TopMetal1", 1925.76, 714.00], ["TopMetal1", 1925.76, 789.60], ["TopMetal1", 1925.76, 865.20], ["TopMetal1", 1925.76, 940.80],
  ["TopMetal1", 1925.76, 1016.40], ["TopMetal1", 1925.76, 1092.00], ["TopMetal1", 1925.76, 1167.60], ["TopMetal1", 1925.76, 1243.20],
  ["TopMetal1", 1925.76, 1318.80], ["TopMetal1", 1925.76, 1394.40], ["TopMetal1", 2001.36, 33.60], ["TopMetal1", 2001.36, 109.20],
  ["TopMetal1", 2001.36, 184.80], ["TopMetal1", 2001.36, 260.40], ["TopMetal1", 2001.36, 336.00], ["TopMetal1", 2001.36, 411.60],
  ["TopMetal1", 2001.36, 487.20], ["TopMetal1", 2001.36, 562.80], ["TopMetal1", 2001.36, 638.40], ["TopMetal1", 2001.36, 714.00],
  ["TopMetal1", 2001.36, 789.60], ["TopMetal1", 2001.36, 865.20], ["TopMetal1", 2001.36, 940.80], ["TopMetal1", 2001.36, 1016.40],
  ["TopMetal1", 2001.36, 1092.00], ["TopMetal1", 2001.36, 1167.60], ["TopMetal1", 2001.36, 1243.20], ["TopMetal1", 2001.36, 1318.80],
  ["TopMetal1", 2001.36, 1394.40], ["TopMetal1", 2076.96, 33.60], ["TopMetal1", 2076.96, 109.20], ["TopMetal1", 2076.96, 184.80],
  ["TopMetal1", 2076.96, 260.40], ["TopMetal1", 2076.96, 336.00], ["TopMetal1", 2076.96, 411.60], ["TopMetal1", 2076.96, 487.20],
  ["TopMetal1", 2076.96, 562.80], ["TopMetal1", 2076.96, 638.40], ["TopMetal1", 2076.96, 714.00], ["TopMetal1", 2076.96, 789.60],
  ["TopMetal1", 2076.96, 865.20], ["TopMetal1", 2076.96, 940.80], ["TopMetal1", 2076.96, 1016.40], ["TopMetal1", 2076.96, 1092.00],
  ["TopMetal1", 2076.96, 1167.60], ["TopMetal1", 2076.96, 1243.20], ["TopMetal1", 2076.96, 1318.80], ["TopMetal1", 2076.96, 1394.40],
  ["TopMetal1", 2152.56, 33.60], ["TopMetal1", 2152.56, 109.20], ["TopMetal1", 2152.56, 184.80], ["TopMetal1", 2152.56, 260.40],
  ["TopMetal1", 2152.56, 336.00], ["TopMetal1", 2152.56, 411.60], ["TopMetal1", 2152.56, 487.20], ["TopMetal1", 2152.56, 562.80],
  ["TopMetal1", 2152.56, 638.40], ["TopMetal1", 2152.56, 714.00], ["TopMetal1", 2152.56, 789.60], ["TopMetal1", 2152.56, 865.20],
  ["TopMetal1", 2152.56, 940.80], ["TopMetal1", 2152.56, 1016.40], ["TopMetal1", 2152.56, 1092.00], ["TopMetal1", 2152.56, 1167.60],
  ["TopMetal1", 2152.56, 1243.20], ["TopMetal1", 2152.56, 1318.80], ["TopMetal1", 2152.56, 1394.40], ["TopMetal1", 2228.16, 33.60],
  ["TopMetal1", 2228.16, 109.20], ["TopMetal1", 2228.16, 184.80], ["TopMetal1", 2228.16, 260.40], ["TopMetal1", 2228.16, 336.00],
  ["TopMetal1", 2228.16, 411.60], ["TopMetal1", 2228.16, 487.20], ["TopMetal1", 2228.16, 562.80], ["TopMetal1", 2228.16, 638.40],
  ["TopMetal1", 2228.16, 714.00], ["TopMetal1", 2228.16, 789.60], ["TopMetal1", 2228.16, 865.20], ["TopMetal1", 2228.16, 940.80],
  ["TopMetal1", 2228.16, 1016.40], ["TopMetal1", 2228.16, 1092.00], ["TopMetal1", 2228.16, 1167.60], ["TopMetal1", 2228.16, 1243.20],
  ["TopMetal1", 2228.16, 1318.80], ["TopMetal1", 2228.16, 1394.40],
]
sources.VSS = [
  ["TopMetal1", 31.36, 38.00], ["TopMetal1", 31.36, 113.60], ["TopMetal1", 31.36, 189.20], ["TopMetal1", 31.36, 264.80],
  ["TopMetal1", 31.36, 340.40], ["TopMetal1", 31.36, 416.00], ["TopMetal1", 31.36, 491.60], ["TopMetal1", 31.36, 567.20],
  ["TopMetal1", 31.36, 642.80], ["TopMetal1", 31.36, 718.40], ["TopMetal1", 31.36, 794.00], ["TopMetal1", 31.36, 869.60],
  ["TopMetal1", 31.36, 945.20], ["TopMetal1", 31.36, 1020.80], ["TopMetal1", 31.36, 1096.40], ["TopMetal1", 31.36, 1172.00],
  ["TopMetal1", 31.36, 1247.60], ["TopMetal1", 31.36, 1323.20], ["TopMetal1", 31.36, 1398.80], ["TopMetal1", 106.96, 38.00],
  ["TopMetal1", 106.96, 113.60], ["TopMetal1", 106.96, 189.20], ["TopMetal1", 106.96, 264.80], ["TopMetal1", 106.96, 340.40],
  ["TopMetal1", 106.96, 416.00], ["TopMetal1", 106.96, 491.60], ["TopMetal1", 106.96, 567.20], ["TopMetal1", 106.96, 642.80],
  ["TopMetal1", 106.96, 718.40], ["TopMetal1", 106.96, 794.00], ["TopMetal1", 106.96, 869.60], ["TopMetal1", 106.96, 945.20],
  ["TopMetal1", 106.96, 1020.80], ["TopMetal1", 106.96, 1096.40], ["TopMetal1", 106.96, 1172.00], ["TopMetal1", 106.96, 1247.60],
  ["TopMetal1", 106.96, 1323.20], ["TopMetal1", 106.96, 1398.80], ["TopMetal1", 182.56, 38.00], ["TopMetal1", 182.56, 113.60],
  ["TopMetal1", 182.56, 189.20], ["TopMetal1", 182.56, 264.80], ["TopMetal1", 182.56, 340.40], ["TopMetal1", 182.56, 416.00],
  ["TopMetal1", 182.56, 491.60], ["TopMetal1", 182.56, 567.20], ["TopMetal1", 182.56, 642.80], ["TopMetal1", 182.56, 718.40],
  ["TopMetal1", 182.56, 794.00], ["TopMetal1", 182.56, 869.60], ["TopMetal1", 182.56, 945.20], ["TopMetal1", 182.56, 1020.80],
  ["TopMetal1", 182.56, 1096.40], ["TopMetal1", 182.56, 1172.00], ["TopMetal1", 182.56, 1247.60], ["TopMetal1", 182.56, 1323.20],
  ["TopMetal1", 182.56, 1398.80], ["TopMetal1", 258.16, 38.00], ["TopMetal1", 258.16, 113.60], ["TopMetal1", 258.16, 189.20],
  ["TopMetal1", 258.16, 264.80], ["TopMetal1", 258.16, 340.40], ["TopMetal1", 258.16, 416.00], ["TopMetal1", 258.16, 491.60],
  ["TopMetal1", 258.16, 567.20], ["TopMetal1", 258.16, 642.80], ["TopMetal1", 258.16, 718.40], ["TopMetal1", 258.16, 794.00],
  ["TopMetal1", 258.16, 869.60], ["TopMetal1", 258.16, 945.20], ["TopMetal1", 258.16, 1020.80], ["TopMetal1", 258.16, 1096.40],
  ["TopMetal1", 258.16, 1172.00], ["TopMetal1", 258.16, 1247.60], ["TopMetal1", 258.16, 1323.20], ["TopMetal1", 258.16, 1398.80],
  ["TopMetal1", 333.76, 38.00], ["TopMetal1", 333.76, 113.60], ["TopMetal1", 333.76, 189.20], ["TopMetal1", 333.76, 264.80],
  ["TopMetal1", 333.76, 340.40], ["TopMetal1", 333.76, 416.00], ["TopMetal1", 333.76, 491.60], ["TopMetal1", 333.76, 567.20],
  ["TopMetal1", 333.76, 642.80], ["TopMetal1", 333.76, 718.40], ["TopMetal1", 333.76, 794.00], ["TopMetal1", 333.76, 869.60],
  ["TopMetal1", 333.76, 945.20], ["TopMetal1", 333.76, 1020.80], ["TopMetal1", 333.76, 1096.40], ["TopMetal1", 333.76, 1172.00],
  ["TopMetal1", 333.76, 1247.60], ["TopMetal1", 333.76, 1323.20], ["TopMetal1", 333.76, 1398.80], ["TopMetal1", 409.36, 38.00],
  ["TopMetal1", 409.36, 113.60], ["TopMetal1", 409.36, 189.20], ["TopMetal1", 409.36, 264.80], ["TopMetal1", 409.36, 340.40],
  ["TopMetal1", 409.36, 416.00], ["TopMetal1", 409.36, 491.60], ["TopMetal1", 409.36, 567.20], ["TopMetal1", 409.36, 642.80],
  ["TopMetal1", 409.36, 718.40], ["TopMetal1", 409.36, 794.00], ["TopMetal1", 409.36, 869.60], ["TopMetal1", 409.36, 945.20],
  ["TopMetal1", 409.36, 1020.80], ["TopMetal1", 409.36, 1096.40], ["TopMetal1", 409.36, 1172.00], ["TopMetal1", 409.36, 1247.60],
  ["TopMetal1", 409.36, 1323.20], ["TopMetal1", 409.36, 1398.80], ["TopMetal1", 484.96, 38.00], ["TopMetal1", 484.96, 113.60],
  ["TopMetal1", 484.96, 189.20], ["TopMetal1", 484.96, 264.80], ["TopMetal1", 484.96, 340.40], ["TopMetal1", 484.96, 416.00],
  ["TopMetal1", 484.96, 491.60], ["TopMetal1", 484.96, 567.20], ["TopMetal1", 484.96, 642.80], ["TopMetal1", 484.96, 718.40],
  ["TopMetal1", 484.96, 794.00], ["TopMetal1", 484.96, 869.60], ["TopMetal1", 484.96, 945.20], ["TopMetal1", 484.96, 1020.80],
  ["TopMetal1", 484.96, 1096.40], ["TopMetal1", 484.96, 1172.00], ["TopMetal1", 484.96, 1247.60], ["TopMetal1", 484.96, 1323.20],
  ["TopMetal1", 484.96, 1398.80], ["TopMetal1", 560.56, 38.00], ["TopMetal1", 560.56, 113.60], ["TopMetal1", 560.56, 189.20],
  ["TopMetal1", 560.56, 264.80], ["TopMetal1", 560.56, 340.40], ["TopMetal1", 560.56, 416.00], ["TopMetal1", 560.56, 491.60],
  ["TopMetal1", 560.56, 567.20], ["TopMetal1", 560.56, 642.80], ["TopMetal1", 560.56, 718.40], ["TopMetal1", 560.56, 794.00],
  ["TopMetal1", 560.56, 869.60], ["TopMetal1", 560.56, 945.20], ["TopMetal1", 560.56, 1020.80], ["TopMetal1", 560.56, 1096.40],
  ["TopMetal1", 560.56, 1172.00], ["TopMetal1", 560.56, 1247.60], ["TopMetal1", 560.56, 1323.20], ["TopMetal1", 560.56, 1398.80],
  ["TopMetal1", 636.16, 38.00], ["TopMetal1", 636.16, 113.60], ["TopMetal1", 636.16, 189.20], ["TopMetal1", 636.16, 264.80],
  ["TopMetal1", 636.16, 340.40], ["TopMetal1", 636.16, 416.00], ["TopMetal1", 636.16, 491.60], ["TopMetal1", 636.16, 567.20],
  ["TopMetal1", 636.16, 642.80], ["TopMetal1", 636.16, 718.40], ["TopMetal1", 636.16, 794.00], ["TopMetal1", 636.16, 869.60],
  ["TopMetal1", 636.16, 945.20], ["TopMetal1", 636.16, 1020.80], ["TopMetal1", 636.16, 1096.40], ["TopMetal1", 636.16, 1172.00],
  ["TopMetal1", 636.16, 1247.60], ["TopMetal1", 636.16, 1323.20], ["TopMetal1", 636.16, 1398.80], ["TopMetal1", 711.76, 38.00],
  ["TopMetal1", 711.76, 113.60], ["TopMetal1", 711.76, 189.20], ["TopMetal1", 711.76, 264.80], ["TopMetal1", 711.76, 340.40],
  ["TopMetal1", 711.76, 416.00], ["TopMetal1", 711.76, 491.60], ["TopMetal1", 711.76, 567.20], ["TopMetal1", 711.76, 642.80],
  ["TopMetal1", 711.76, 718.40], ["TopMetal1", 711.76, 794.00], ["TopMetal1", 711.76, 869.60], ["TopMetal1", 711.76, 945.20],
  ["TopMetal1", 711.76, 1020.80], ["TopMetal1", 711.76, 1096.40], ["TopMetal1", 711.76, 1172.00], ["TopMetal1", 711.76, 1247.60],
  ["TopMetal1", 711.76, 1323.20], ["TopMetal1", 711.76, 1398.80], ["TopMetal1", 787.36, 38.00], ["TopMetal1", 787.36, 113.60],
  ["TopMetal1", 787.36, 189.20], ["TopMetal1", 787.36, 264.80], ["TopMetal1", 787.36, 340.40], ["TopMetal1", 787.36, 416.00],
  ["TopMetal1", 787.36, 491.60], ["TopMetal1", 787.36, 567.20], ["TopMetal1", 787.36, 642.80], ["TopMetal1", 787.36, 718.40],
  ["TopMetal1", 787.36, 794.00], ["TopMetal1", 787.36, 869.60], ["TopMetal1", 787.36, 945.20], ["TopMetal1", 787.36, 1020.80],
  ["TopMetal1", 787.36, 1096.40], ["TopMetal1", 787.36, 1172.00], ["TopMetal1", 787.36, 1247.60], ["TopMetal1", 787.36, 1323.20],
  ["TopMetal1", 787.36, 1398.80], ["TopMetal1", 862.96, 38.00], ["TopMetal1", 862.96, 113.60], ["TopMetal1", 862.96, 189.20],
  ["TopMetal1", 862.96, 264.80], ["TopMetal1", 862.96, 340.40], ["TopMetal1", 862.96, 416.00], ["TopMetal1", 862.96, 491.60],
  ["TopMetal1", 862.96, 567.20], ["TopMetal1", 862.96, 642.80], ["TopMetal1", 862.96, 718.40], ["TopMetal1", 862.96, 794.00],
  ["TopMetal1", 862.96, 869.60], ["TopMetal1", 862.96, 945.20], ["TopMetal1", 862.96, 1020.80], ["TopMetal1", 862.96, 1096.40],
  ["TopMetal1", 862.96, 1172.00], ["TopMetal1", 862.96, 1247.60], ["TopMetal1", 862.96, 1323.20], ["TopMetal1", 862.96, 1398.80],
  ["TopMetal1", 938.56, 38.00], ["TopMetal1", 938.56, 113.60], ["TopMetal1", 938.56, 189.20], ["TopMetal1", 938.56, 264.80],
  ["TopMetal1", 938.56, 340.40], ["TopMetal1", 938.56, 416.00], ["TopMetal1", 938.56, 491.60], ["TopMetal1", 938.56, 567.20],
  ["TopMetal1", 938.56, 642.80], ["TopMetal1", 938.56, 718.40], ["TopMetal1", 938.56, 794.00], ["TopMetal1", 938.56, 869.60],
  ["TopMetal1", 938.56, 945.20], ["TopMetal1", 938.56, 1020.80], ["TopMetal1", 938.56, 1096.40], ["TopMetal1", 938.56, 1172.00],
  ["TopMetal1", 938.56, 1247.60], ["TopMetal1", 938.56, 1323.20], ["TopMetal1", 938.56, 1398.80], ["TopMetal1", 1014.16, 38.00],
  ["TopMetal1", 1014.16, 113.60], ["TopMetal1", 1014.16, 189.20], ["TopMetal1", 1014.16, 264.80], ["TopMetal1", 1014.16, 340.40],
  ["TopMetal1", 1014.16, 416.00], ["TopMetal1", 1014.16, 491.60], ["TopMetal1", 1014.16, 567.20], ["TopMetal1", 1014.16, 642.80],
  ["TopMetal1", 1014.16, 718.40], ["TopMetal1", 1014.16, 794.00], ["TopMetal1", 1014.16, 869.60], ["TopMetal1", 1014.16, 945.20],
  ["TopMetal1", 1014.16, 1020.80], ["TopMetal1", 1014.16, 1096.40], ["TopMetal1", 1014.16, 1172.00], ["TopMetal1", 1014.16, 1247.60],
  ["TopMetal1", 1014.16, 1323.20], ["TopMetal1", 1014.16, 1398.80], ["TopMetal1", 1089.76, 38.00], ["TopMetal1", 1089.76, 113.60],
  ["TopMetal1", 1089.76, 189.20], ["TopMetal1", 1089.76, 264.80], ["TopMetal1", 1089.76, 340.40], ["TopMetal1", 1089.76, 416.00],
  ["TopMetal1", 1089.76, 491.60], ["TopMetal1", 1089.76, 567.20], ["TopMetal1", 1089.76, 642.80], ["TopMetal1", 1089.76, 718.40],
  ["TopMetal1", 1089.76, 794.00], ["TopMetal1", 1089.76, 869.60], ["TopMetal1", 1089.76, 945.20], ["TopMetal1", 1089.76, 1020.80],
  ["TopMetal1", 1089.76, 1096.40], ["TopMetal1", 1089.76, 1172.00], ["TopMetal1", 1089.76, 1247.60], ["TopMetal1", 1089.76, 1323.20],
  ["TopMetal1", 1089.76, 1398.80], ["TopMetal1", 1165.36, 38.00], ["TopMetal1", 1165.36, 113.60], ["TopMetal1", 1165.36, 189.20],
  ["TopMetal1", 1165.36, 264.80], ["TopMetal1", 1165.36, 340.40], ["TopMetal1", 1165.36, 416.00], ["TopMetal1", 1165.36, 491.60],
  ["TopMetal1", 1165.36, 567.20], ["TopMetal1", 1165.36, 642.80], ["TopMetal1", 1165.36, 718.40], ["TopMetal1", 1165.36, 794.00],
  ["TopMetal1", 1165.36, 869.60], ["TopMetal1", 1165.36, 945.20], ["TopMetal1", 1165.36, 1020.80], ["TopMetal1", 1165.36, 1096.40],
  ["TopMetal1", 1165.36, 1172.00], ["TopMetal1", 1165.36, 1247.60], ["TopMetal1", 1165.36, 1323.20], ["TopMetal1", 1165.36, 1398.80],
  ["TopMetal1", 1240.96, 38.00], ["TopMetal1", 1240.96, 113.60], ["TopMetal1", 1240.96, 189.20], ["TopMetal1", 1240.96, 264.80],
  ["TopMetal1", 1240.96, 340.40], ["TopMetal1", 1240.96, 416.00], ["TopMetal1", 1240.96, 491.60], ["TopMetal1", 1240.96, 567.20],
  ["TopMetal1", 1240.96, 642.80], ["TopMetal1", 1240.96, 718.40], ["TopMetal1", 1240.96, 794.00], ["TopMetal1", 1240.96, 869.60],
  ["TopMetal1", 1240.96, 945.20], ["TopMetal1", 1240.96, 1020.80], ["TopMetal1", 1240.96, 1096.40], ["TopMetal1", 1240.96, 1172.00],
  ["TopMetal1", 1240.96, 1247.60], ["TopMetal1", 1240.96, 1323.20], ["TopMetal1", 1240.96, 1398.80], ["TopMetal1", 1316.56, 38.00],
  ["TopMetal1", 1316.56, 113.60], ["TopMetal1", 1316.56, 189.20], ["TopMetal1", 1316.56, 264.80], ["TopMetal1", 1316.56, 340.40],
  ["TopMetal1", 1316.56, 416.00], ["TopMetal1", 1316.56, 491.60], ["TopMetal1", 1316.56, 567.20], ["TopMetal1", 1316.56, 642.80],
  ["TopMetal1", 1316.56, 718.40], ["TopMetal1", 1316.56, 794.00], ["TopMetal1", 1316.56, 869.60], ["TopMetal1", 1316.56, 945.20],
  ["TopMetal1", 1316.56, 1020.80], ["TopMetal1", 1316.56, 1096.40], ["TopMetal1", 1316.56, 1172.00], ["TopMetal1", 1316.56, 1247.60],
  ["TopMetal1", 1316.56, 1323.20], ["TopMetal1", 1316.56, 1398.80], ["TopMetal1", 1392.16, 38.00], ["TopMetal1", 1392.16, 113.60],
  ["TopMetal1", 1392.16, 189.20], ["TopMetal1", 1392.16, 264.80], ["TopMetal1", 1392.16, 340.40], ["TopMetal1", 1392.16, 416.00],
  ["TopMetal1", 1392.16, 491.60], ["TopMetal1", 1392.16, 567.20], ["TopMetal1", 1392.16, 642.80], ["TopMetal1", 1392.16, 718.40],
  ["TopMetal1", 1392.16, 794.00], ["TopMetal1", 1392.16, 869.60], ["TopMetal1", 1392.16, 945.20], ["TopMetal1", 1392.16, 1020.80],
  ["TopMetal1", 1392.16, 1096.40], ["TopMetal1", 1392.16, 1172.00], ["TopMetal1", 1392.16, 1247.60], ["TopMetal1", 1392.16, 1323.20],
  ["TopMetal1", 1392.16, 1398.80], ["TopMetal1", 1467.76, 38.00], ["TopMetal1", 1467.76, 113.60], ["TopMetal1", 1467.76, 189.20],
  ["TopMetal1", 1467.76, 264.80], ["TopMetal1", 1467.76, 340.40], ["TopMetal1", 1467.76, 416.00], ["TopMetal1", 1467.76, 491.60],
  ["TopMetal1", 1467.76, 567.20], ["TopMetal1", 1467.76, 642.80], ["TopMetal1", 1467.76, 718.40], ["TopMetal1", 1467.76, 794.00],
  ["TopMetal1", 1467.76, 869.60], ["TopMetal1", 1467.76, 945.20], ["TopMetal1", 1467.76, 1020.80], ["TopMetal1", 1467.76, 1096.40],
  ["TopMetal1", 1467.76, 1172.00], ["TopMetal1", 1467.76, 1247.60], ["TopMetal1", 1467.76, 1323.20], ["TopMetal1", 1467.76, 1398.80],
  ["TopMetal1", 1543.36, 38.00], ["TopMetal1", 1543.36, 113.60], ["TopMetal1", 1543.36, 189.20], ["TopMetal1", 1543.36, 264.80],
  ["TopMetal1", 1543.36, 340.40], ["TopMetal1", 1543.36, 416.00], ["TopMetal1", 1543.36, 491.60], ["TopMetal1", 1543.36, 567.20],
  ["TopMetal1", 1543.36, 642.80], ["TopMetal1", 1543.36, 718.40], ["TopMetal1", 1543.36, 794.00], ["TopMetal1", 1543.36, 869.60],
  ["TopMetal1", 1543.36, 945.20], ["TopMetal1", 1543.36, 1020.80], ["TopMetal1", 1543.36, 1096.40], ["TopMetal1", 1543.36, 1172.00],
  ["TopMetal1", 1543.36, 1247.60], ["TopMetal1", 1543.36, 1323.20], ["TopMetal1", 1543.36, 1398.80], ["TopMetal1", 1618.96, 38.00],
  ["TopMetal1", 1618.96, 113.60], ["TopMetal1", 1618.96, 189.20], ["TopMetal1", 1618.96, 264.80], ["TopMetal1", 1618.96, 340.40],
  ["TopMetal1", 1618.96, 416.00], ["TopMetal1", 1618.96, 491.60], ["TopMetal1", 1618.96, 567.20], ["TopMetal1", 1618.96, 642.80],
  ["TopMetal1", 1618.96, 718.40], ["TopMetal1", 1618.96, 794.00], ["TopMetal1", 1618.96, 869.60], ["TopMetal1", 1618.96, 945.20],
  ["TopMetal1", 1618.96, 1020.80], ["TopMetal1", 1618.96, 1096.40], ["TopMetal1", 1618.96, 1172.00], ["TopMetal1", 1618.96, 1247.60],
  ["TopMetal1", 1618.96, 1323.20], ["TopMetal1", 1618.96, 1398.80], ["TopMetal1", 1694.56, 38.00], ["TopMetal1", 1694.56, 113.60],
  ["TopMetal1", 1694.56, 189.20], ["TopMetal1", 1694.56, 264.80], ["TopMetal1", 1694.56, 340.40], ["TopMetal1", 1694.56, 416.00],
  ["TopMetal1", 1694.56, 491.60], ["TopMetal1", 1694.56, 567.20], ["TopMetal1", 1694.56, 642.80], ["TopMetal1", 1694.56, 718.40],
  ["TopMetal1", 1694.56, 794.00], ["TopMetal1", 1694.56, 869.60], ["TopMetal1", 1694.56, 945.20], ["TopMetal1", 1694.56, 1020.80],
  ["TopMetal1", 1694.56, 1096.40], ["TopMetal1", 1694.56, 1172.00], ["TopMetal1", 1694.56, 1247.60], ["TopMetal1", 1694.56, 1323.20],
  ["TopMetal1", 1694.56, 1398.80], ["TopMetal1", 1770.16, 38.00], ["TopMetal1", 1770.16, 113.60], ["TopMetal1", 1770.16, 189.20],
  ["TopMetal1", 1770.16, 264.80], ["TopMetal1", 1770.16, 340.40], ["TopMetal1", 1770.16, 416.00], ["TopMetal1", 1770.16, 491.60],
  ["TopMetal1", 1770.16, 567.20], ["TopMetal1", 1770.16, 642.80], ["TopMetal1", 1770.16, 718.40], ["TopMetal1", 1770.16, 794.00],
  ["TopMetal1", 1770.16, 869.60], ["TopMetal1", 1770.16, 945.20], ["TopMetal1", 1770.16, 1020.80], ["TopMetal1", 1770.16, 1096.40],
  ["TopMetal1", 1770.16, 1172.00], ["TopMetal1", 1770.16, 1247.60], ["TopMetal1", 1770.16, 1323.20], ["TopMetal1", 1770.16, 1398.80],
  ["TopMetal1", 1845.76, 38.00], ["TopMetal1", 1845.76, 113.60], ["TopMetal1", 1845.76, 189.20], ["TopMetal1", 1845.76, 264.80],
  ["TopMetal1", 1845.76, 340.40], ["TopMetal1", 1845.76, 416.00], ["TopMetal1", 1845.76, 491.60], ["TopMetal1", 1845.76, 567.20],
  ["TopMetal1", 1845.76, 642.80], ["TopMetal1", 1845.76, 718.40], ["TopMetal1", 1845.76, 794.00], ["TopMetal1", 1845.76, 869.60],
  ["TopMetal1", 1845.76, 945.20], ["TopMetal1", 1845.76, 1020.80], ["TopMetal1", 1845.76, 1096.40], ["TopMetal1", 1845.76, 1172.00],
  ["TopMetal1", 1845.76, 1247.60], ["TopMetal1", 1845.76, 1323.20], ["TopMetal1", 1845.76, 1398.80], ["TopMetal1", 1921.36, 38.00],
  ["TopMetal1", 1921.36, 113.60], ["TopMetal1", 1921.36, 189.20], ["TopMetal1", 1921.36, 264.80], ["TopMetal1", 1921.36, 340.40],
  ["TopMetal1", 1921.36, 416.00], ["TopMetal1", 1921.36, 491.60], ["TopMetal1", 1921.36, 567.20], ["TopMetal1", 1921.36, 642.80],
  ["TopMetal1", 1921.36, 718.40], ["TopMetal1", 1921.36, 794.00], ["TopMetal1", 1921.36, 869.60], ["TopMetal1", 1921.36, 945.20],
  ["TopMetal1", 1921.36, 1020.80], ["TopMetal1", 1921.36, 1096.40], ["TopMetal1", 1921.36, 1172.00], ["TopMetal1", 1921.36, 1247.60],
  ["TopMetal1", 1921.36, 1323.20], ["TopMetal1", 1921.36, 1398.80], ["TopMetal1", 1996.96, 38.00], ["TopMetal1", 1996.96, 113.60],
  ["TopMetal1", 1996.96, 189.20], ["TopMetal1", 1996.96, 264.80], ["TopMetal1", 1996.96, 340.40], ["TopMetal1", 1996.96, 416.00],
  ["TopMetal1", 1996.96, 491.60], ["TopMetal1", 1996.96, 567.20], ["TopMetal1", 1996.96, 642.80], ["TopMetal1", 1996.96, 718.40],
  ["TopMetal1", 1996.96, 794.00], ["TopMetal1", 1996.96, 869.60], ["TopMetal1", 1996.96, 945.20], ["TopMetal1", 1996.96, 1020.80],
  ["TopMetal1", 1996.96, 1096.40], ["TopMetal1", 1996.96, 1172.00], ["TopMetal1", 1996.96, 1247.60], ["TopMetal1", 1996.96, 1323.20],
  ["TopMetal1", 1996.96, 1398.80], ["TopMetal1", 2072.56, 38.00], ["TopMetal1", 2072.56, 113.60], ["TopMetal1", 2072.56, 189.20],
  ["TopMetal1", 2072.56, 264.80], ["TopMetal1", 2072.56, 340.40], ["TopMetal1", 2072.56, 416.00], ["TopMetal1", 2072.56, 491.60],
  ["TopMetal1", 2072.56, 567.20], ["TopMetal1", 2072.56, 642.80], ["TopMetal1", 2072.56, 718.40], ["TopMetal1", 2072.56, 794.00],
  ["TopMetal1", 2072.56, 869.60], ["TopMetal1", 2072.56, 945.20], ["TopMetal1", 2072.56, 1020.80], ["TopMetal1", 2072.56, 1096.40],
  ["TopMetal1", 2072.56, 1172.00], ["TopMetal1", 2072.56, 1247.60], ["TopMetal1", 2072.56, 1323.20], ["TopMetal1", 2072.56, 1398.80],
  ["TopMetal1", 2148.16, 38.00], ["TopMetal1", 2148.16, 113.60], ["TopMetal1", 2148.16, 189.20], ["TopMetal1", 2148.16, 264.80],
  ["TopMetal1", 2148.16, 340.40], ["TopMetal1", 2148.16, 416.00], ["TopMetal1", 2148.16, 491.60], ["TopMetal1", 2148.16, 567.20],
  ["TopMetal1", 2148.16, 642.80], ["TopMetal1", 2148.16, 718.40], ["TopMetal1", 2148.16, 794.00], ["TopMetal1", 2148.16, 869.60],
  ["TopMetal1", 2148.16, 945.20], ["TopMetal1", 2148.16, 1020.80], ["TopMetal1", 2148.16, 1096.40], ["TopMetal1", 2148.16, 1172.00],
  ["TopMetal1", 2148.16, 1247.60], ["TopMetal1", 2148.16, 1323.20], ["TopMetal1", 2148.16, 1398.80], ["TopMetal1", 2223.76, 38.00],
  ["TopMetal1", 2223.76, 113.60], ["TopMetal1", 2223.76, 189.20], ["TopMetal1", 2223.76, 264.80], ["TopMetal1", 2223.76, 340.40],
  ["TopMetal1", 2223.76, 416.00], ["TopMetal1", 2223.76, 491.60], ["TopMetal1", 2223.76, 567.20], ["TopMetal1", 2223.76, 642.80],
  ["TopMetal1", 2223.76, 718.40], ["TopMetal1", 2223.76, 794.00], ["TopMetal1", 2223.76, 869.60], ["TopMetal1", 2223.76, 945.20],
  ["TopMetal1", 2223.76, 1020.80], ["TopMetal1", 2223.76, 1096.40], ["TopMetal1", 2223.76, 1172.00], ["TopMetal1", 2223.76, 1247.60],
  ["TopMetal1", 2223.76, 1323.20], ["TopMetal1", 2223.76, 1398.80],
]

# at most 2% of revision A's instances may be added, resized, moved or
# removed by the ECO. Revision A's count is taken from the database under
# sign-off: its placed cells (fill, decap and taps aside) less those the
# ECO added, plus those it removed.
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 2.0
