# Jessore-PDET

Jessore-PDET is the multiprotocol preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel at once for FSK sync words (one rate per lane), an O-QPSK DSSS preamble and repeated chirps (SF7 to SF9, dechirp and FFT). Detections leave as 64-bit event records, the last 2,048 channel samples can be read back over a replay port, and the registers sit on APB3. The block is one flat level, `jessore_pdet`, in IHP SG13G2 with 11 SRAM macros, for 115.2 MHz (revision A) and 120 MHz by timing ECO (revision B).

![placed layout](runs/placement.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the design), `interface.rst` (ports, registers, event records, replay rules), `implementation.rst` (memories, budgets, floorplan, power grid), `verification.rst` (model, cases, testbench) and `design_review.rst` (review findings and the tests that cover them). Run records are under `runs/`.

## Status

The figures below come from commit `c884223` (testbench, coverage and mutants as of `90b9784`, whose RTL is the same) and from the runs named.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one ADC sample every 12 cycles, nothing dropped | 12 cycles | `signoff run --only design,bench`, `test=workload` |
| AGC latency, pins to pins | at most 7 cycles | 7 cycles | same |
| testbench on RTL | every run passes | 8 of 8 runs pass | same |
| line and branch coverage | 90% | passes | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 15 of 20 | `signoff run --only mutants` |
| cells as placed | about 31,000 (29,000 to 35,000) | 58,313 at `LANES` = 3, open | `runs/placement-2.rst` |
| utilization | 52% | 52.0% | `make check-floorplan`, run placement-2 |
| aspect ratio | 1.6:1 | 1.600:1, die 2,328.00 x 1,455.30 um | same |
| placed setup slack at 8.333 ns, slow corner, scan and OCV in | within about 5% of the period (0.42 ns) | WNS -0.116 ns, TNS -1.196 ns | `runs/placement-2.rst` |
| `signoff run --early` on the placed database | no failure | SIGNOFF PARTIAL, nothing failed | `make early`, run placement-2 |
| clock, routing, sign-off of both revisions | SIGNOFF PASS | not run yet | |

Closed: specification, reference model, full RTL with all units and all 11 SRAMs, the testbench on RTL, constraints for `func` and `shift`, and the flow through detailed placement.

Open, each also listed in `signoff/pending` where it has a figure:

- The design is 1.9 times the planned cell count. Every unit came out larger than its estimate (the FFT about 12,000 cells, the dechirper 7,000, the event FIFO 3,000), and `LANES` is already at its minimum of 3.
- The core power grid has no Metal5 straps over the standard cells.
- Clock tree, routing, GDS and the whole sign-off run in both modes, the SRAM clock offset, the scan shift simulation and the idle power ratio have not been run yet, so nothing is signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks, the four-state reset simulation, `signoff run --only lock,design,bench,mutants`, the flow through global placement with `signoff run --early` on the placed database, and the floorplan check, each with a case that must fail. Other targets:

| target | does |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | runs the testbench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make picture` | writes the layout picture |

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.
