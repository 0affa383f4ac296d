# Jessore-PDET

Jessore-PDET is the multiprotocol preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel at once for FSK sync words (one rate per lane), an O-QPSK DSSS preamble and repeated chirps (SF7 to SF9, dechirp and FFT). Detections leave as 64-bit event records, the last 2,048 channel samples can be read back over a replay port, and the registers sit on APB3. The block is one flat level, `jessore_pdet`, in IHP SG13G2 with 11 SRAM macros, for 115.2 MHz (revision A) and 120 MHz by timing ECO (revision B).

![routed revision A: SRAMs in olive, standard cells in grey, clock-tree buffers in cyan, and a ruler from the clk pin to the clock root](runs/routed.png)

The picture is the routed base run of revision A (run route-5, which release-1.0 rebuilt exactly, before the 9 cells of its ECO stage): the eleven SRAMs (olive), the standard cells (grey), the clock-tree buffers (cyan) and a ruler from the `clk` pin on the west edge to the clock root, where the twelve clock gates sit.

The specification is in `doc/` (reStructuredText): `specification.rst` (the design), `interface.rst` (ports, registers, event records, replay rules), `implementation.rst` (memories, budgets, floorplan, power grid, timing ECOs, idle power), `verification.rst` (model, cases, testbench, scan shift), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (the reference for the chip team: outline, pins, supply, clocks and resets, budgets, scan, views). Run records are under `runs/`, with one table of runs in `runs/table.csv`.

## Status

Release 1.0 is commit `86a8d01`, recorded in `runs/release-1.0.rst`: one `make signoff` in a fresh clone with an empty `build/` (2 hours 10 minutes) rebuilt both revisions from the RTL to GDS and ended SIGNOFF PASS for revision A (`signoff/jessore_pdet.toml`, 29 checks passed, 8.68 ns) and for revision B (`signoff/jessore_pdet_b.toml`, 30 checks passed with `frozen`, 8.333 ns). Every own check and the views passed on both databases. Both revisions are signed off. The run's summary script misread the views check's log line and ended RELEASE CHECKS FAIL, so `make signoff` exited non-zero; commit `9d17908` fixes the script, and the fixed summary ends RELEASE CHECKS PASS on the same logs. A `make signoff` of the fixed commit has not been run.

The RTL is frozen at commit `3d7266f` (see `doc/specification.rst`, RTL freeze). Revision A is the base run with a timing ECO stage at its own period (`make reva`: 8 cells added, 1 resized), and revision B is revision A taken to 120 MHz by a timing ECO (`make revb`: 2 cells resized, 0.003% of the instances). The base run equals run route-5 (`runs/route-5.rst`) exactly. Every figure below comes from release-1.0 unless a row names another run, and both sign-offs' figures equal `runs/signoff.csv` (the `record` check passed without `--record`).

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off, revision A at 8.68 ns | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | release-1.0 |
| whole sign-off, revision B at 8.333 ns | SIGNOFF PASS, at most 2% of instances changed | SIGNOFF PASS, 30 checks passed; 2 cells resized (0.003%); `frozen`: 0 changes of logic, pins, pin order, outline and clock tree | release-1.0 |
| throughput | one ADC sample every 12 cycles, nothing dropped | 12 cycles | `test=workload`, release-1.0 |
| AGC latency, pins to pins | at most 7 cycles | 7 cycles | same |
| testbench on RTL and both netlists | every run passes | 12 of 12 items on RTL, gatesim 16 of 16 | release-1.0 |
| line and branch coverage | 90% | 98.9% of lines, 98.6% of branches | release-1.0 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 16 of 20; six survivors, each reasoned in `doc/verification.rst` | release-1.0 |
| netlist against RTL (`rtl`) and synthesized netlist (`equiv`) | proved | both pass; 3 of 19,841 points rest on random runs | release-1.0 |
| cells | about 31,000 (29,000 to 35,000) | 57,827 placed, 61,279 routed, at `LANES` = 3 (open, see below) | release-1.0 |
| utilization | 52% | 52.0% routed (49.0% placed) | own checks, release-1.0 |
| aspect ratio, outline | 1.6:1, die at most 3,590,000 um2 | 1.601:1, die 2,396.16 x 1,496.88 um (3,586,764 um2) | same |
| routed setup slack, slow corner, `func` | met at 8.68 ns (A) and 8.333 ns (B) | A +0.117 ns at 8.68 ns; B +0.133 ns at 8.333 ns | release-1.0 |
| routed hold, both modes | met at every corner | A +0.055 ns, B +0.054 ns (fast corner) | release-1.0 |
| slew, capacitance, fanout; clock-pin slew | within limits | no pin over; worst slew 0.996 ns of 1.0 (A, slow); clock pins at most 69.6 ps (typical) | release-1.0 |
| DRC (KLayout) and LVS | no marker, clean | 0 markers (862 KLayout rules), LVS clean, both revisions | release-1.0 |
| router violations and antennas | none | 0 and 0, both revisions | release-1.0 |
| core power grid | Metal1 rails, Metal5 and TopMetal1 straps | Metal5 straps over every eighth rail pair, 4,507 rail stacks | `doc/implementation.rst`, Power grid; run route-5 |
| static IR drop | within 3% per rail | A 0.125% on VDD, 0.133% on VSS; B 0.130% and 0.139% | release-1.0 |
| power, sustained workload (typical corner) | | A 60.03 mW, B 62.51 mW | release-1.0 |
| scan chains | 8 on `clk`, 1 on `apb_pclk`, every chain shifts | 710 to 711 flops on `clk`, 87 on `apb_pclk`, all 5,774 scan flops; shift passes on both revisions and its self-test fails chain 4 alone | own checks, release-1.0 |
| idle standard-cell power | at most 15% of the workload's, in both revisions | A 7.3% (4.548 against 62.452 mW), B 7.2% at 8.333 ns (4.715 against 65.052 mW), typical corner, sign-off's parasitics | own checks, release-1.0 |
| SRAM clock lead (finding R8) | about 0.8 ns slow, 0.4 ns fast | 0.70 to 0.98 ns slow, 0.32 to 0.43 ns fast, all 22 inside the window, both revisions | own checks, release-1.0 |
| hand-off views | every view of both revisions reads back | all 12 views of each revision read back; the self-test rejects both broken views | `make views`, release-1.0 |

Closed: specification, reference model, full RTL with all units and all 11 SRAMs (frozen at `3d7266f`), the testbench with coverage and mutants in CI, constraints for `func` and `shift` with the test controller's rule for the flow mode's multicycle (`doc/specification.rst`, Scan), the flow from RTL to GDS with scan, the Metal5 core grid, clock tree, repair after routing, the timing ECO stages of revision A and revision B, the whole sign-off of both revisions, the hand-off views, and the project's own scripts for the floorplan, four-state reset, scan shift, idle power, routed timing and SRAM clock lead.

Open, and listed in `signoff/pending`: the design is 1.9 times the planned cell count (61,279 routed cells against about 31,000). Every unit came out larger than its estimate (the FFT about 12,000 cells, the dechirper 7,000, the event FIFO 3,000), and `LANES` is already at its minimum of 3.

Weaknesses found and listed:

- A replay request that waits for unwritten samples keeps the replay gate open (2 to 5 mW).
- Six mutants survive, each named in `doc/verification.rst` with why no test at the pins can show it. The testbench reaches no state inside the design, because sign-off runs it on the netlists too.
- The floorplan step leaves the Metal3 pads of the rail-to-strap stacks at 0.14 um2, below the 0.144 um2 minimum. The ECO stage that every revision passes through enlarges them, so the base run's database alone fails M3.d (`runs/route-5.rst`).
- The flow's extraction reads more setup slack than sign-off's at the slow corner. The ECO stages repair on sign-off-like parasitics (1.12 and 0.88 times nominal capacitance) with a 0.15 ns margin.
- Revision A's worst slew is 0.996 ns against the 1.0 ns limit, at the slow corner.
- The LEF abstract covers each layer up to TopMetal1 with one obstruction over the whole outline, pins included (`doc/integration.rst`, Views).

## Hand-off

`make views` builds the views that chip integration needs for each revision from its routed database, revision A into `build/views/a` and revision B into `build/views/b`, and reads each view back: the GDS, a LEF abstract with the TopMetal1 straps as `VDD` and `VSS` pins, Liberty timing models at the slow, typical and fast corners (one session a corner), the Verilog netlist with and without supply pins, SPEF for each corner, and stand-alone SDC for `func` and `shift`. The check prints one line a view and fails on a missing view, a tool error or any warning, and `make views-selftest` passes only when it rejects a truncated Liberty model and an abstract without its supply pins. `doc/integration.rst` describes the views and the block for the chip team.

Revision B is revision A with timing repair only. The proofs are the `frozen`, `equiv` and `rtl` checks of revision B's sign-off: `frozen` compares its database with revision A's (logic, pins, pin order, outline, clock tree), `equiv` proves its netlist equal to the synthesized one and `rtl` equal to the RTL. Their logs are in `build/signoff/jessore_pdet_b/frozen`, `equiv` and `rtl` after `make signoff` or `make revb-signoff`, `runs/release-1.0.rst` (Revision B's ECO proofs) shows their lines in the release, and `runs/eco-1.rst` (Equivalence of the ECO) the command that repeats them alone.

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
| `make reva`, `make revb` | the timing ECO stages on the routed databases: revision A at 8.68 ns from the base run (variant `reva`), revision B at 8.333 ns from revision A (variant `revb`) |
| `make signoff` | from a clean checkout: the flow to GDS, both ECO stages, `signoff` on both revisions, the own checks on both databases, the views and their self-test, and a summary of the verdicts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make revb-signoff` | revision B's sign-off alone |
| `make own-checks`, `make own-checks-b` | utilization and outline, pins, orientation and keep-outs, SRAM clock lead, routed timing by mode with a case that must fail, scan shift with its self-test, idle power at the revision's period |
| `make views`, `make views-selftest` | the hand-off views of both revisions, read back, and the check's self-test |

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.
