# Jessore-PDET

Jessore-PDET is the multiprotocol preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel at once for FSK sync words (one rate per lane), an O-QPSK DSSS preamble and repeated chirps (SF7 to SF9, dechirp and FFT). Detections leave as 64-bit event records, the last 2,048 channel samples can be read back over a replay port, and the registers sit on APB3. The block is one flat level, `jessore_pdet`, in IHP SG13G2 with 11 SRAM macros, for 115.2 MHz (revision A) and 120 MHz by timing ECO (revision B).

![routed layout](runs/routed.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the design), `interface.rst` (ports, registers, event records, replay rules), `implementation.rst` (memories, budgets, floorplan, power grid, idle power), `verification.rst` (model, cases, testbench, scan shift) and `design_review.rst` (review findings and the tests that cover them). Run records are under `runs/`, with one table of runs in `runs/table.csv`.

## Status

Revision A is routed to GDS but not signed off: the whole sign-off run ends SIGNOFF FAIL with 25 checks passed and 5 failed. The figures below come from the routed database of run route-2, built from commit `dc945c0`'s RTL (the RTL is unchanged since), and its sign-off the sign-off of run route-2, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one ADC sample every 12 cycles, nothing dropped | 12 cycles | `signoff run --only design,bench`, `test=workload` |
| AGC latency, pins to pins | at most 7 cycles | 7 cycles | same |
| testbench on RTL | every run passes | 8 of 8 runs pass | same |
| line and branch coverage | 90% | passes | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 15 of 20 | `signoff run --only mutants` (commit `90b9784`) |
| gate simulation | every run on both netlists | passes on the synthesized and the placed netlist | `signoff run --only gatesim` before routing |
| cells | about 31,000 (29,000 to 35,000) | 58,313 placed, 61,495 routed, at `LANES` = 3 | run placement-2 and the sign-off of run route-2 |
| utilization | 52% | 52.0% placed, 55.1% routed | `make check-floorplan` in run placement-2, the sign-off of run route-2 |
| aspect ratio | 1.6:1 | 1.600:1, die 2,328.96 x 1,455.30 um (3.389 mm2) | the sign-off of run route-2 |
| placed setup slack at 8.333 ns, slow corner | within about 5% of the period | -0.116 ns | run placement-2 |
| routed setup slack, slow corner, `func` | met at 8.68 ns, and at 8.333 ns for revision B | +0.204 ns at 8.68 ns (sign-off), +0.192 ns at 8.333 ns (flow's extraction) | run route-2 and its sign-off |
| routed hold, both modes | met at every corner | +0.024 ns (fast corner) | the sign-off of run route-2 |
| router violations and antennas | none | 0 and 0 | run route-2 |
| DRC (KLayout, main and extra rules) and LVS | no marker, clean | 1 marker (NW.b1), LVS clean | the sign-off of run route-2 |
| static IR drop | within 3% per rail | 0.14% (1.67 mV) on VDD and VSS | the sign-off of run route-2 |
| slew, capacitance, clock-pin slew | within limits | 78 pins over slew and 1 over capacitance at the slow corner, 1 clock pin at 176.9 ps | the sign-off of run route-2 |
| scan chains | 8 on `clk`, 1 on `apb_pclk`, every chain shifts | 707 to 708 flops on `clk`, 87 on `apb_pclk`, all 5,747 scan flops; shift passes | `make scan-shift` on route-1's database |
| idle standard-cell power | at most 15% of the workload's | 7.2% (4.57 mW against 63.37 mW, typical corner) | `make idle-power` on route-1's database with its extracted parasitics |
| SRAM clock lead (finding R8) | about 0.8 ns slow, 0.4 ns fast | 0.63 to 0.95 ns slow, 0.29 to 0.41 ns fast, all 22 inside the window | `make sram-offset`, run route-2 |
| whole sign-off, both modes | SIGNOFF PASS | SIGNOFF FAIL: `rtl`, `drc`, `clocks`, `electrical`, `record` | `make signoff`, the sign-off of run route-2 |

Closed: specification, reference model, full RTL with all units and all 11 SRAMs, the testbench on RTL with coverage and mutants in CI, constraints for `func` and `shift`, the flow from RTL to GDS, and the project's own scripts for the floorplan, four-state reset, scan shift, idle power and SRAM clock lead.

Open, each also listed in `signoff/pending` where it has a figure:

- The design is 1.9 times the planned cell count. Every unit came out larger than its estimate (the FFT about 12,000 cells, the dechirper 7,000, the event FIFO 3,000), and `LANES` is already at its minimum of 3.
- Utilization on the routed database is 55.1%, because the outline allowed for the growth to placement but not for the clock tree and repair.
- The core power grid has no Metal5 straps over the standard cells.
- The comparison of the netlist with the RTL (`rtl`) leaves 461 registers without a proved partner, most in the FSK lanes, where flat synthesis merged registers. Equivalence of the final netlist with the synthesized one passes.
- One DRC marker (NW.b1) under the bin history. The floorplan now cuts the rows beside every SRAM, which was checked through placement but is not in the routed database, so `make gds` rebuilds from the floorplan.
- 78 slew and 1 capacitance misses at the slow corner, and one clock pin over the slew limit.
- No figures recorded in `runs/signoff.csv` yet.
- Revision B (the 120 MHz ECO) has not been started, and the RTL is not frozen.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through placement with `signoff run --early` on the placed database and the floorplan check, each with a case that must fail. Other targets:

| target | does |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | runs the testbench through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow stages, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make sram-offset` | the SRAM clock lead at the slow and fast corners |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle power ratio |
| `make signoff` | the whole sign-off run on the routed database and GDS |

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.
