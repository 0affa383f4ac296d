# Jessore-PDET

Jessore-PDET is the multiprotocol preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel at once for FSK sync words (one rate per lane), an O-QPSK DSSS preamble and repeated chirps (SF7 to SF9, dechirp and FFT). Detections leave as 64-bit event records, the last 2,048 channel samples can be read back over a replay port, and the registers sit on APB3. The block is one flat level, `jessore_pdet`, in IHP SG13G2 with 11 SRAM macros, for 115.2 MHz (revision A) and 120 MHz by timing ECO (revision B).

![routed layout](runs/routed.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the design), `interface.rst` (ports, registers, event records, replay rules), `implementation.rst` (memories, budgets, floorplan, power grid, idle power), `verification.rst` (model, cases, testbench, scan shift) and `design_review.rst` (review findings and the tests that cover them). Run records are under `runs/`, with one table of runs in `runs/table.csv`.

## Status

Revision A is signed off: the whole sign-off run on the routed database and GDS of run route-4 ends SIGNOFF PASS (29 checks passed, both modes, three corners). The database was built by `make` from commit `5fee630`, whose RTL is that of commit `3d7266f`. The RTL is frozen at commit `3d7266f` (see `doc/specification.rst`, RTL freeze). Revision B, revision A's database taken to 120 MHz by a timing ECO (`make revb`), is signed off too: `signoff run signoff/jessore_pdet_b.toml` ends SIGNOFF PASS (30 checks passed, `frozen` included) with 11 cells added, 5 resized and 1 moved (0.03% of the instances). Both runs' figures are recorded in `runs/signoff.csv`. Figures come from run route-4 and its sign-off unless a row names another run; `runs/route-4.rst` and `runs/eco-1.rst` hold the records.

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `make signoff`, the sign-off of run route-4 |
| revision B, whole sign-off at 8.333 ns | SIGNOFF PASS, at most 2% of instances changed | SIGNOFF PASS, 30 checks passed; setup +0.023 ns, hold +0.051 ns; 17 cells changed (0.03%); 62.69 mW | `make revb-signoff`, run eco-1 (commit `15066b0`) |
| throughput | one ADC sample every 12 cycles, nothing dropped | 12 cycles | `test=workload` in the sign-off of run route-4 |
| AGC latency, pins to pins | at most 7 cycles | 7 cycles | same |
| testbench on RTL and both netlists | every run passes | 12 of 12 items on RTL, gatesim 16 of 16 | the sign-off of run route-4 |
| line and branch coverage | 90% | passes | same |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 15 of 20 (draw at commit `3d7266f`) | same |
| netlist against RTL (`rtl`) and synthesized netlist (`equiv`) | proved | both pass; 3 of 19,841 points rest on random runs | same |
| cells | about 31,000 (29,000 to 35,000) | 57,792 placed, 61,188 routed, at `LANES` = 3 (open, see below) | run route-4 |
| utilization | 52% | 51.9% routed (48.9% placed) | `make check-floorplan-routed`, run route-4 |
| aspect ratio, outline | 1.6:1 | 1.601:1, die 2,396.16 x 1,496.88 um (3.587 mm2) | same |
| routed setup slack, slow corner, `func` | met at 8.68 ns, and at 8.333 ns for revision B | +0.157 ns at 8.68 ns (sign-off); +0.151 ns at 8.333 ns and +0.403 ns at 8.68 ns (flow's extraction) | the sign-off of run route-4, `make routed-timing` |
| routed hold, both modes | met at every corner | +0.025 ns (fast corner) | the sign-off of run route-4 |
| slew, capacitance, fanout; clock-pin slew | within limits | no pin over; clock pins at most 83.4 ps (typical) | same |
| DRC (KLayout, 862 rules) and LVS | no marker, clean | 0 markers, LVS clean | same |
| router violations and antennas | none | 0 and 0 | same |
| static IR drop | within 3% per rail | 0.12% on VDD, 0.18% on VSS | same |
| power, sustained workload | | 60.21 mW (typical corner) | same |
| scan chains | 8 on `clk`, 1 on `apb_pclk`, every chain shifts | 710 to 711 flops on `clk`, 87 on `apb_pclk`, all 5,774 scan flops; shift passes | `make scan-shift` on run route-4 |
| idle standard-cell power | at most 15% of the workload's | 7.2% (4.511 mW against 62.629 mW, typical corner, sign-off's parasitics) | `make idle-power` on run route-4 |
| SRAM clock lead (finding R8) | about 0.8 ns slow, 0.4 ns fast | 0.68 to 0.96 ns slow, 0.30 to 0.42 ns fast, all 22 inside the window | `make sram-offset`, run route-4 |

Closed: specification, reference model, full RTL with all units and all 11 SRAMs (frozen), the testbench with coverage and mutants in CI, constraints for `func` and `shift`, the flow from RTL to GDS with scan, clock tree, repair after routing, fill and GDS, the whole sign-off of revision A, the revision B ECO and its sign-off, and the project's own scripts for the floorplan, four-state reset, scan shift, idle power and SRAM clock lead.

Open, each also listed in `signoff/pending`:

- The design is 1.9 times the planned cell count. Every unit came out larger than its estimate (the FFT about 12,000 cells, the dechirper 7,000, the event FIFO 3,000), and `LANES` is already at its minimum of 3.
- The core power grid has no Metal5 straps over the standard cells, which the plan names; `doc/implementation.rst` (Power grid) gives the reason. Static drop is 0.18% without them.

Weaknesses found and listed: a replay request that waits for unwritten samples keeps the replay gate open (2 to 5 mW), and the mutants that survive are each named in `doc/verification.rst` with what no run shows.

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
| `make check-floorplan-routed` | the same on the routed database, with its own utilization |
| `make sram-offset` | the SRAM clock lead at the slow and fast corners |
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle power ratio |
| `make signoff` | the whole sign-off run on the routed database and GDS, then `make own-checks` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make revb`, `make revb-signoff` | the revision B timing ECO on revision A's routed database (variant `revb`), and its sign-off |
| `make own-checks` | utilization and outline, SRAM clock lead, routed timing by mode, scan shift with its self-test, idle power |

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.
