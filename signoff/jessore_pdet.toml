include = "signoff/jessore_pdet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/jessore_pdet/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jessore_pdet/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jessore_pdet/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jessore_pdet.sdc"]
vars = { MODE = "func" }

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
from = ["u_power.core_reset_flag", "u_power.u_core_reset_seen.stage2", "u_power.u_apb_reset_sync.stage2"]
reason = "core reset flag, its acknowledge and the apb reset, each through a two-flop synchronizer"

# request and response words, held while the handshake is in flight
[[crossing]]
scheme = "qualified"
from = ["u_apb.xwrite", "u_apb.xaddr", "u_apb.xwdata", "u_regs.xrdata", "u_regs.xerr"]
reason = "held stable from before the request (or acknowledge) is raised until the other side has used it"
