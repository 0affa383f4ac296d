# Jessore-PDET

Jessore-PDET is the multiprotocol preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel at once for FSK sync words (one rate per lane), an O-QPSK DSSS preamble and repeated chirps (SF7 to SF9, dechirp and FFT). Detections leave as 64-bit event records, the last 2,048 channel samples can be read back over a replay port, and the registers sit on APB3. The block is one flat level, `jessore_pdet`, in IHP SG13G2 with 11 SRAM macros, for 115.2 MHz (revision A) and 120 MHz by timing ECO (revision B).

![routed revision A of release 2.0: SRAMs in olive, standard cells in grey, clock-tree buffers in cyan, and a ruler from the clk pin to the clock root](runs/routed.png)

The picture is revision A of release 2.0: the eleven SRAMs (olive), the standard cells (grey), the clock-tree buffers (cyan) and a ruler from the `clk` pin on the west edge to the clock root, where the twelve clock gates sit.

The specification is in `doc/` (reStructuredText): `specification.rst` (the design), `interface.rst` (ports, registers, event records, replay rules), `implementation.rst` (memories, budgets, floorplan, power grid, timing ECOs, idle power), `verification.rst` (model, cases, testbench, scan shift), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (the reference for the chip team: outline, pins, supply, clocks and resets, budgets, scan, views). Run records are under `runs/`, with one table of runs in `runs/table.csv`.

## Status

Release 2.0 is commit `55ece16`, recorded in `runs/release-2.0.rst`: one `make signoff` in a fresh clone with an empty `build/` and the lock beside it built both revisions from the RTL to GDS, exited 0 and ended RELEASE CHECKS PASS (3 hours 52 minutes; its summary line says "with local changes" because `make integration-tables` had written `doc/integration_tables.rst` into the clone after both sign-offs, which no step of the run reads, as the record explains). Its sign-off ended SIGNOFF PASS for revision A (`signoff/jessore_pdet.toml`, 30 checks passed, `lock` compared, 8.68 ns) and for revision B (`signoff/jessore_pdet_b.toml`, 31 checks passed with `frozen` and `lock`, 8.333 ns); both `record` checks passed against `runs/signoff.csv` (17 of 17 and 18 of 18, the figures of run route-9), sign-off's DRC passed on the base run's own database, and every own check and view passed on both databases. Release 2.0 is the area recovery, and it replaces release 1.1 as a whole, both revisions, on a smaller outline. Its RTL is frozen at commit `1210c99` (`doc/specification.rst`, RTL freeze): one complex multiplier for the dechirper and the FFT, a narrower event FIFO and a smaller peak finder and replay queue, with the function unchanged under the locked testbench and a second testbench for the new logic (`tests/pdet_chirp_tb.sv`, module `pdet_chirp_tb`). The table against release 1.1 is in `runs/release-2.0.rst`, Against release 1.1.

Revision A is the base run with its ECO stage at 8.68 ns (`make reva`: 6 hold buffers added), and revision B is revision A after the ECO stage at 120 MHz (`make revb`: 25 cells resized on the path to `u_mixer.sum[8]`, 0.05% of revision A's 48,375 instances, with 12 moves that sign-off counted besides, at most 37 instances or 0.08%). Every figure below comes from release 2.0 unless a row names another run.

Release 2.0 has three faults at its pins, which the port bench (`tests/pdet_port_tb.sv`) shows: an APB read whose answer meets a core reset can end normally with read data 0 (and a write to `ID` without `apb_pslverr`), the manual AGC code reaches `agc_gain` only at the next `adc_strobe` while the front end is idle, and a chirp record waiting at its source is still delivered after its SF is disabled. Release 2.1's RTL mends all three.

Release 2.1, the power recovery with the three mends, is built by commit `2c6b13e` (RTL frozen at `3840411`, `doc/specification.rst`, RTL freeze; the commits after `2c6b13e` change only documents and run records), and its figures are those of run route-12 (`runs/route-12.rst`). It keeps release 2.0's function, outline, SRAM places, pins and grid, and cuts power in four ways (`doc/implementation.rst`, Power by unit): a buffer list for the clock tree, whose `sg13g2_buf_16` drew 34 of release 2.0's 61 mW; unit gates that follow each unit's own work; leaf gates in the front end; and gates of their own for the wide always-clocked registers. The flow's antenna repair and sign-off's `antenna` check read `check_antennas`, which sees neither an SRAM's inner metal nor the metal that joins an SRAM's driver, so the flow places an antenna diode beside every SRAM input and every pin that an SRAM output drives (2,670 at global route in route-12, `doc/implementation.rst`, Routing), and the own check `antenna-strict` judges each revision's GDS with the SRAMs' metal and gates (`doc/verification.rst`, Strict antenna check). The ECO stages route again any net whose parasitics are extracted in parts. In route-12 both revisions ended SIGNOFF PASS with `--record`: revision A with 29 checks passed at 8.68 ns (setup +0.420 ns, hold +0.042 ns, port skew 0.358 ns, 10.20 mW against release 2.0's 58.20 mW), and revision B with 30 checks passed at 8.333 ns (setup +0.313 ns, hold +0.043 ns, 10.64 mW against 60.61 mW; 1 cell added and 6 resized, `eco_changed_pct` 0.018, `frozen` 0 changes). `runs/signoff.csv` holds route-12's figures. Every own check passed on both revisions except `idle-power`, among them `antenna-strict` and its self-test (worst gate 200.1, a standard cell, inside the allowed 220; no SRAM gate at or over 200) and the chirp and port benches on the synthesized netlist and on both routed netlists with their self-test. Release 2.1 is not signed off as a release, and release 2.0 stays the signed-off design:

- Idle is 15.7% of the workload on revision A and 15.6% while a stream waits, the same on revision B, over the 15% limit (own check `idle-power`, so `make signoff` ends RELEASE CHECKS FAIL). The idle floor of 1.69 mW is mostly clock: 90 balancing buffers (0.32 mW), the always-on register tree (0.32 mW) and far-sink buffers (0.13 mW). Release 2.0 drew 4.46 mW idle, but its workload was 60.5 mW. Replacing the balancing chains with delay cells in revision A's ECO stage (`ECO_CHAIN_CELLS`, off by default) took a variant of route-11's revision A to 14.9% and 14.8% (`runs/idle-1.rst`), under the limit by 0.1 points, but sign-off of revision A with the option failed hold by 0.87 ns and port skew by 0.71 ns, because the delay cells took far longer in place than their table values, so the option stays off.
- No release run of 2.1 has been made: route-12 was not one run from start to end (`runs/route-12.rst` says how it was run), and it stopped while it built the hand-off views. No view of release 2.1 has been built and read back, and the views' self-test has not run on its layout.
- Release 2.0, the signed-off design, was laid out without the antenna diodes, with the same SRAM places and pins as release 2.1. The strict antenna check has not been run on release 2.0's GDS of either revision, so whether it has the fault that the check finds at the chirp table's address pins on the flow without diodes (267.6 and 235.7 against 200) is not known.

The run table and `runs/` name each step.

Release 1.1 (commit `8962be1`, `runs/release-1.1.rst`, RTL frozen at `3d7266f`) was signed off in both revisions at 61,333 routed cells on a die of 2,396.16 x 1,496.88 um. It is rebuilt by `make signoff` in a checkout of commit `8962be1`, with the lock of that release beside it.

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off, revision A at 8.68 ns | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (`lock` compared) | release-2.0 |
| whole sign-off, revision B at 8.333 ns | SIGNOFF PASS, at most 2% of instances changed | SIGNOFF PASS, 31 checks passed; 25 cells resized and 12 moves counted by sign-off, at most 37 instances, 0.076% of revision A's 48,375; `frozen`: 0 changes of logic, pins, pin order, outline and clock tree | release-2.0 |
| sign-off's layout checks on the base run alone | 0 markers | `drc` PASS, 862 KLayout rules, 0 markers | release-2.0 |
| throughput | one ADC sample every 12 cycles, nothing dropped | 12 cycles | `test=workload`, release-2.0 |
| AGC latency, pins to pins | at most 7 cycles | 7 cycles | same |
| testbench on RTL and both netlists | every run passes | 12 of 12 items on RTL, gatesim 16 of 16 | release-2.0 |
| line and branch coverage | 90% | 98.9% of lines, 98.6% of branches by the locked bench alone; 99.4% and 99.0% with the chirp bench | release-2.0, revision A |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20; four survivors, each reasoned in `doc/verification.rst` | release-2.0 |
| discriminator's low bits at the pins | a one-unit error in a frequency changes a record | port bench run `+test=case +case=freq_near_zero`: passes on the RTL, fails with 19 errors when CORDIC angle 10 reads 1 instead of 10 (`rtl/pdet_freq_disc.sv` line 27) | commit `8d2b44a`, Verilator on the RTL |
| netlist against RTL (`rtl`) and synthesized netlist (`equiv`) | proved | both pass; 3 of 18,872 points rest on random runs | release-2.0 |
| cells | about 31,000 (29,000 to 35,000) | 48,375 routed, 37,179 without buffers and ties (sign-off's `size`); 61,333 routed in release 1.1; at `LANES` = 3 (open, see below) | release-2.0 |
| utilization | 52% | 52.9% routed | own checks, release-2.0 |
| aspect ratio, outline | 1.6:1, die at most 3,590,000 um2 | 1.601:1, die 2,287.68 x 1,428.84 um (3,268,729 um2) | same |
| routed setup slack, slow corner, `func` | met at 8.68 ns (A) and 8.333 ns (B) | A +0.317 ns at 8.68 ns; B +0.063 ns at 8.333 ns | release-2.0 |
| routed hold, both modes | met at every corner | A +0.054 ns, B +0.054 ns (fast corner) | release-2.0 |
| flow's routed timing against sign-off's | within 20 ps, or the difference explained | within 1 ps in setup and hold at every corner, both modes, both revisions (`scripts/timing_compare.py`) | release-2.0 |
| slew and capacitance margin | no pin above 90% of its limit at any corner, both revisions | worst slew 83.1% (`u_fft.u_store2.u_macro/B_DIN[5]`, 0.495 of 0.595 ns, slow), worst capacitance 74.7% (`u_replay.u_bank0.u_macro/A_DOUT[15]`, 47.8 of 64 fF, slow), the same in both revisions; fanout 8 of 8 | release-2.0, own check `electrical-margin` |
| DRC (KLayout) and LVS | no marker, clean | 0 markers (862 KLayout rules), LVS clean, both revisions | release-2.0 |
| router violations, and antennas as `check_antennas` counts them (sign-off's `antenna`; it sees neither an SRAM's inner metal nor the metal that joins an SRAM's driver) | none | 0 and 0, both revisions | release-2.0 |
| antennas with the SRAMs' metal and gates (own check `antenna-strict`) | no gate over the limit of 200 (220 allowed) | release 2.1: revision A and revision B pass, worst gate 200.1 on Metal3 (`_59427_`, `sg13g2_a21oi_1`), no SRAM gate at or over 200; release 2.0: not judged, either revision; the flow without diodes (a base run at `1974bcd`): fails, 267.6 and 235.7 at `u_dechirp.u_table.u_macro` | route-12, own check of each revision in `make signoff`; the flow without diodes by hand |
| core power grid | Metal1 rails, Metal5 and TopMetal1 straps | Metal5 straps over every eighth rail pair, rail stacks with Metal3 pads of 0.70 x 0.21 um from the floorplan step | `doc/implementation.rst`, Power grid; release-2.0 |
| static IR drop | within 3% per rail | A 0.120% on VDD, 0.116% on VSS; B 0.125% and 0.121% (570 feed points each) | release-2.0 |
| power, sustained workload (typical corner) | | A 58.20 mW, B 60.61 mW | release-2.0 |
| scan chains | 8 on `clk`, 1 on `apb_pclk`, every chain shifts | all 5,461 scan flops in 9 chains; shift passes on both revisions and its self-test fails chain 4 alone | own checks, release-2.0 |
| idle standard-cell power | at most 15% of the workload's, in both revisions | A 7.4% (4.464 against 60.470 mW), B 7.4% at 8.333 ns (4.633 against 62.972 mW), typical corner, sign-off's parasitics | own checks, release-2.0 |
| SRAM clock lead (finding R8) | about 0.8 ns slow, 0.4 ns fast | 0.73 to 0.88 ns slow, 0.31 to 0.39 ns fast, all 22 inside the window, both revisions | own checks, release-2.0 |
| hand-off views | every view of both revisions reads back, pins reachable | all 13 views of each revision read back; `pin_access` routes all 284 nets and feeds all 64 straps with 0 violations; the self-test rejects the abstract of release 1.0's kind, one without supply pins and a truncated Liberty model | `make views`, release-2.0 |

Closed: specification, reference model, full RTL with all units and all 11 SRAMs (release 2.0 frozen at `1210c99`), the testbench with coverage and mutants in CI and the chirp bench for the shared multiplier, constraints for `func` and `shift` with the test controller's rule for the flow mode's multicycle (`doc/specification.rst`, Scan), the flow from RTL to GDS with scan, the Metal5 core grid with legal rail stacks from the floorplan step, clock tree, repair after routing timed as sign-off times it and with slew and capacitance margin, the timing ECO stages of revision A and revision B, the whole sign-off of both revisions of release 2.0 in one release run, the hand-off views with pin access in the abstract and the integration tables from release 2.0's database, and the project's own scripts for the floorplan, four-state reset, scan shift, idle power, routed timing per corner, slew and capacitance margin and SRAM clock lead. For release 2.1: the RTL freeze at `3840411` with the three port mends, the port bench (`tests/pdet_port_tb.sv`), the chirp and port benches on the synthesized and routed netlists, revision B's ECO budget against revision A's own instance count, antenna diodes at every SRAM pin and every pin that an SRAM output drives, the own check `antenna-strict` with its self-test, the port bench's run on `freq_near_zero`, which catches a wrong CORDIC angle, the ECO stages' second routing of nets extracted in parts, and SIGNOFF PASS for both revisions in run route-12.

Open:

- Listed in `signoff/pending`: the design is above the planned cell count. Release 2.0 routes 48,375 cells (61,333 in release 1.1) against about 31,000 (29,000 to 35,000 accepted). The three attempts and what limits the count are in the pending row and in `doc/implementation.rst`, Size by unit.
- The design review's fix for A2 asks for the pins on the same sides and in the same order as release 1.1. Release 2.0 keeps every pin on its side and layer (33 west, 103 north, 148 east), but the pin placer, which places each group inside its region, gave another order on every edge (`rst_n`, for example, is the 25th west pin instead of the 3rd; `doc/integration_tables.rst` against release 1.1's). Since release 2.1 the flow places every pin from a table written from release 2.0's database (`flow/pins.csv`, `make floorplan-tables`), and the floorplan check fails on a pin that moved, so release 2.0's order is held; release 1.1's order is not.
- Revision B's worst path in release 2.0 runs through 21 `sg13g2_buf_1` repeaters in series (3.0 ns, from the global-route stage's setup repair) to `u_mixer.sum[8]`; its ECO stage only resizes and swaps pins, since rebuffering stops on this database's global routes (RSZ-0074) and buffer removal crashes (`runs/route-9.rst`), and its margin is +0.063 ns. The chain's cells lie within 70 x 90 um: the repair built it on the mixer's one-cycle multiply and accumulate, and only the start point was pulled away, by scan links ordered before the final placement (`runs/placement-6.rst`). Release 2.1 stitches the chains after the final global placement and registers the mixer's operands one product ahead (worst sum path 5.613 to 5.031 ns in synthesis), and `make repeater-chains` fails on any chain over 1 ns on a path within 5% of the worst (3.0 ns on release 2.0's revision B). On route-10's global-route database the mixer's longest repeater run is 0.418 ns, but the check still fails on placement's buffer trees of far or many loads (1.780 ns on `u_freq_disc.step[0]`, 221 of 655 paths, `runs/route-10.rst`), which are not yet explained one by one.
- The repair rounds after detailed routing legalized with every cell free in release 2.0, so they moved cells that repair did not touch and routed their nets again (`runs/release-2.0.rst`, Why round 1 leaves a pin over its limit). Since release 2.1 the rounds lock the unchanged cells, as the ECO stages do; round 1 alone on release 2.0's database then moved 196 cells instead of 378 and routed 433 nets instead of 765. In route-10 round 1 changed 180 cells and 339 nets, but still left one input at 142.9% of its slew limit, which round 2 buffered; why was not examined.

Weaknesses found and listed:

- In release 2.0 a replay request that waits for unwritten samples keeps the replay gate open (5.8 mW on its routed database, so that idle state is 17.0% of the workload). Release 2.1's replay gate closes while the head stream waits, and at the tree stage that state costs what idle costs (`runs/cts-2.rst`); the weakness stays listed until a routed database of release 2.1 passes the idle limit in that state.
- Six mutants survive in release 1.1, four in release 2.0's RTL and two in release 2.1's RTL so far (one that only changes power, and `STATUS.chirp_missed`), each named in `doc/verification.rst` with why no test at the pins can show it. The testbench reaches no state inside the design, because sign-off runs it on the netlists too.
- The repair rounds after detailed routing take most of the routing time, since each reroute runs the router's passes over the whole block (46 of 94 minutes in route-6). In release 1.1 rounds 1 and 2 left a data input of the FFT store over its slew limit, because `repair_design` split long routed nets with `sg13g2_buf_1` cells from estimates; with `sg13g2_buf_1` and `sg13g2_buf_2` barred from it (since run route-8) no SRAM input is over its limit after a round. Round 1 of release 2.0 still leaves the input of one multiplexer at 165.0%, on the net of the port buffer of `rpl_req_count[4]`, which the legalisation after round 1's repair moved by 21 um and the incremental global route then took 400 um to the west through a gap in an SRAM row; round 2 buffers it (`runs/release-2.0.rst`).
- The chirp bench cannot reach the dechirper's saturation or a product sum of 2^31 or more from the pins, and the model's table lookup returns +32,768 where the specification negates -32,768 to itself (`doc/verification.rst`, Chirp bench).
- The pin-access check routes to every pin and strap, but its routes end on the pins' own layer, so a via dropped onto a pin from the layer above is not exercised. The detailed router warns 103 times, once for each of the 103 Metal2 pins, that no track passes through the centre of the pin (DRT-0422), since the test top lies half a pitch off the block's Metal2 tracks on purpose; it still routes every one. The covering of cell and SRAM shapes inside a pin window has found none to cover in this design, so that path of the abstract writer has not run on real data.
- The slew and capacitance margin check judges the 2,125 pins that STA leaves out of its capacitance check in release 2.0 (constant nets and unloaded outputs; 6,629 in release 1.1) by the project's own Liberty reading alone.
- Fanout is at its limit of 8 on some nets (sign-off's `electrical`, 8 of at most 8).

## Hand-off

`make views` builds the views that chip integration needs for each revision from its routed database, revision A into `build/views/a` and revision B into `build/views/b`, and reads each view back: the GDS, a LEF abstract with the TopMetal1 straps as `VDD` and `VSS` pins and every pin left open on its layer with a channel from the die edge, Liberty timing models at the slow, typical and fast corners (one session a corner), the Verilog netlist with and without supply pins, SPEF for each corner, and stand-alone SDC for `func` and `shift`. The check prints one line a view and fails on a missing view, a tool error or any warning, `pin_access` places the abstract in a test top and routes a net to every pin and a TopMetal2 grid onto every strap, and `make views-selftest` passes only when it rejects a truncated Liberty model, an abstract without its supply pins and an abstract of release 1.0's kind, whose obstructions cover the pins. `doc/integration.rst` describes the views and the block for the chip team.

Revision B is revision A with slew, capacitance and timing repair only. The proofs are the `frozen`, `equiv` and `rtl` checks of revision B's sign-off: `frozen` compares its database with revision A's (logic, pins, pin order, outline, clock tree), `equiv` proves its netlist equal to the synthesized one and `rtl` equal to the RTL. Their logs are in `build/signoff/jessore_pdet_b/frozen`, `equiv` and `rtl` after `make signoff` or `make revb-signoff`, `runs/release-2.0.rst` (Revision B's ECO proofs) shows their lines in release 2.0, `runs/route-6.rst` (Revision B's ECO proofs) in run route-6 and `runs/release-1.0.rst` in release 1.0, and `runs/eco-1.rst` (Equivalence of the ECO) the command that repeats them alone.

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
| `make scan-shift`, `make idle-power` | the scan shift simulation and the idle power ratio in both idle states (the testbench's idle window, and a waiting replay stream with a second request queued, from `tests/pdet_power_tb.sv`) |
| `make power-table` | after `make idle-power`: power by clock domain, idle power by part and the change duty of each register group of eight bits or more |
| `make gate-duty`, `make gate-compare`, `make gate-compare-selftest` | the share of cycles each root gate is open, on the RTL in the idle-power windows; the locked testbench's ports in every cycle against the same RTL with the unit gates held open, and its self-test |
| `make repeater-chains`, `make path-picture` | repeater chains over 1 ns on setup paths within 5% of the worst; a picture of a path's cells |
| `sh scripts/mixer_compare/run.sh REV` | the mixer of a git revision beside the working one, outputs compared in every cycle, with a self-test (`selftest`) |
| `make floorplan-tables` | writes `flow/pins.csv`, `flow/floorplan.csv` and `flow/grid.csv` from a database (release 2.0's revision A) |
| `make reva`, `make revb` | the timing ECO stages on the routed databases: revision A at 8.68 ns from the base run (variant `reva`), revision B at 8.333 ns from revision A (variant `revb`) |
| `make signoff` | from a clean checkout: the flow to GDS, both ECO stages, `signoff` on both revisions and its layout checks on the base run, the own checks on both databases, the views and their self-test, and a summary of the verdicts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make revb-signoff` | revision B's sign-off alone |
| `make own-checks`, `make own-checks-b` | utilization and outline, pins, orientation and keep-outs, SRAM clock lead, routed timing by mode at the slow, typical and fast corners with a case that must fail, slew and capacitance within 90% of every limit at each corner with its self-test, scan shift with its self-test, idle power at the revision's period, the chirp and port benches on the routed netlist (and for revision A on the synthesized one) with a self-test that swaps two `agc_gain` drivers, and the strict antenna check of the GDS with the SRAMs' metal and gates with its self-test |
| `make base-drc` | sign-off's layout checks (`--only drc`) on the base run's database, before any ECO |
| `make routed-timing` | the base run's (or `ROUTED_TIMING_DB`'s) routed slack per mode and corner on the flow's own extraction, as sign-off scales it |
| `make integration-tables RELEASE_RUN=NAME`, `make integration-tables-selftest` | the pin, edge, supply, keep-out and chain tables of `doc/integration.rst` from revision A's database, and the generator's self-test |
| `make feed-points` | the IR-drop feed points of the `[power]` lists |
| `make views`, `make views-selftest` | the hand-off views of both revisions, read back, and the check's self-test |

## Tools

The project needs the `signoff` command installed on the machine (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.
