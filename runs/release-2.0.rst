Release 2.0
===========

Release 2.0 is one ``make signoff`` in a fresh clone of commit ``55ece16``,
whose ``build/`` was an empty folder, with the lock beside the clone, so
that sign-off's ``lock`` check compared the locked limits (``PASS lock``
in both sign-offs). It started at 18:52:14 UTC and ended at 22:44:00 UTC
(3 hours 52 minutes), and ``make signoff`` exited with status 0. Its last lines:

.. code-block:: text

   make signoff at commit 55ece16 with local changes, 111 min from the first sign-off
   ...
   views self-test: views selftest: the check rejected an abstract whose obstructions cover the pins, as it must
   RELEASE CHECKS PASS

The summary's first line says "with local changes". The one change was
``doc/integration_tables.rst``, which ``make integration-tables
RELEASE_RUN=release-2.0`` wrote into the release clone at 22:13:30, after
both sign-offs had ended and while the own checks ran, to take the tables
from the release database; no step of ``make signoff`` reads that file.
With the file restored, ``scripts/signoff_summary.sh`` in the clone printed
``make signoff at commit 55ece16, 112 min from the first sign-off`` and the
same verdicts.

The RTL is that of the freeze for release 2.0, commit ``1210c99``
(``doc/specification.rst``, RTL freeze). The flow of ``55ece16`` is that of
run route-9 (``runs/route-9.rst``, commit ``7c82085``) but for the ECO
stage of commit ``674be2b``: one pass, revision B with a setup margin of
0.5 ns, resizing and pin swaps only.

``runs/routed.png`` shows revision A of the release
(``flow/picture_routed.tcl`` on the release clone's ``reva/6_final.odb``,
as ``make routed-picture`` runs it).

Timeline, with the flow at 8 threads on a 15-core machine:

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
   * - synthesis, floorplan, placement, clock tree, global routing
     - 18:52 to 19:21
     - 29
   * - detailed routing with two repair rounds, fill, final report
     - 19:21 to 20:37
     - 76
   * - ``reva`` (ECO stage of revision A, fill, report, GDS)
     - 20:37 to 20:52
     - 15
   * - revision A's sign-off, beside ``revb`` (20:52 to 21:11) and, from
       21:11, revision B's sign-off and the base run's DRC
     - 20:52 to 21:55
     - 62
   * - revision B's sign-off
     - 21:11 to 22:09
     - 58
   * - sign-off's DRC on the base run's own database
     - 21:11 to 22:13
     - 61
   * - own checks of both revisions, views of both revisions and the
       views' self-test
     - 22:13 to 22:44:00
     - 31

Without ``--record``, revision B's sign-off starts as soon as ``revb`` has
ended, so three sign-off runs shared the machine for most of an hour. A
flow probe (below) ran on 4 threads beside the release from 20:27 to 21:46,
which lengthened these steps but changes no result, since each run is
pinned to its own thread count.

Flow
----

Global routing ended as in route-8 and route-9 (``Total 1692408 418454
24.73% 0 / 0 / 0``). Ties merged by position (``sg13g2_tiehi: 4041 tie
cells merged into 981``, ``sg13g2_tielo: 1300 tie cells merged into
226``), and 246 port buffers were moved beside their pins. The repair
rounds after detailed routing printed route-8's lines digit for digit:

.. code-block:: text

   [INFO FLW-0963] round 1: 72 nets over 85% of the slew limit buffered at the driver
   [INFO FLW-0962] round 1: 11 sram outputs buffered beside the pin
   [INFO FLW-0960] round 1: 378 cells added, resized or moved; 765 nets to route again
   [INFO FLW-0961] round 1: worst slew 165.0% (_83987_/A1), capacitance 75.1% of the limit, hold 0.014 ns, setup -0.018 ns
   [INFO FLW-0963] round 2: 5 nets over 85% of the slew limit buffered at the driver
   [INFO FLW-0962] round 2: 1 sram outputs buffered beside the pin
   [INFO FLW-0960] round 2: 33 cells added, resized or moved; 65 nets to route again
   [INFO FLW-0961] round 2: worst slew 83.1% (u_fft.u_store2.u_macro/B_DIN[5]), capacitance 74.7% of the limit, hold 0.014 ns, setup -0.031 ns

ECO stages (``eco_changes.txt`` of each variant):

.. code-block:: text

   reva  [INFO RSZ-0098] No setup violations found
         [INFO RSZ-0032] Inserted 6 hold buffers.
         added 6, resized 0, moved 0, removed 0: 6 (0.01%, limit 2%)
   revb  source database, extracted, before the ECO, clk 8.333 ns: slow setup wns -0.031 ns, hold 0.178 ns
         [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT
         [INFO RSZ-0043] Swapped pins on 29 instances.
         after the ECO's repair, before routing: slow setup wns 0.326 ns
         added 0, resized 25, moved 0, removed 0: 25 (0.05%, limit 2%)

The resizer reports 26 resized instances, and the stage, which compares
each instance's master and place before and after, counts 25. The
resizer's figure counts accepted size-up moves, not distinct instances:
the buffer ``place21420`` was sized up twice, from ``sg13g2_buf_2`` to
``sg13g2_buf_4`` and then to ``sg13g2_buf_8``, and the stage counts it once,
as resized from ``sg13g2_buf_2`` to ``sg13g2_buf_8``. Revision B's repair,
repeated later on this release's revision A database with the resizer's
size-up messages on, made the same 26 moves, and its 25 changed instances
are those between this release's revision A and B databases.

Why round 1 leaves a pin over its limit
---------------------------------------

Round 1 of every release 2.0 run (route-8, route-9 and this release) ends
with the input ``_83987_/A1`` at 165.0% of its slew limit, which round 2
then buffers. The net is that of ``input5431``, the ``sg13g2_buf_1`` port
buffer of ``rpl_req_count[4]``, which sits in the replay channel at y = 1,066 um and drives one
multiplexer input at y = 677 um, below the replay buffer's inner SRAM row
(``u_replay.u_bank2`` and ``u_bank3``, y = 867 to 1,059 um, with
``u_bank3`` reaching the core's east edge at x = 2,269.92 um). A watcher beside
the release copied the database that the rounds write for extraction
before round 1 and after it (``5_2_route_extract.odb``); each copy was
extracted with ``flow/extract.tcl`` and timed with
``scripts/routed_timing.tcl`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - database
     - ``input5431``
     - wire of its net
     - slew at ``_83987_/A1``
   * - before round 1
     - ``sg13g2_buf_1`` at (2,263.68, 1,065.96)
     - 72 fF, x from 2,218 to 2,270 um, Metal2 to Metal5
     - 0.488 ns (49%)
   * - after round 1
     - ``sg13g2_buf_1`` at (2,242.56, 1,069.74)
     - 256 fF, x from 1,828 to 2,244 um, Metal2 and Metal3 almost only
     - 1.650 ns (165%)

Round 1 neither resized nor buffered this net (``runs/route-8.rst`` says
that it was upsized; that was read from the final database, where round 2
had changed it). The legalisation after round 1's repair moved the unchanged
port buffer by 21 um, so its net was
taken off and routed again, and the incremental global route took it 400 um
to the west through the 40 um gap between ``u_bank2`` and ``u_bank3``
(x = 1,813 to 1,853 um) instead of down the block's east edge past
``u_bank3``, where its first route ran. The cause is
in the flow: ``detailed_placement`` in the rounds moves cells that repair
did not touch, and each moved cell's nets are routed again from scratch.

A probe on the same database before round 1 (at 4 threads, in a scratch
variant, not committed) ran round 1 with every unchanged cell locked
during the legalisation, as the ECO stage already does:

.. code-block:: text

   [INFO FLW-0990] probe: 48139 unchanged cells locked during legalisation
   [INFO FLW-0960] round 1: 196 cells added, resized or moved; 433 nets to route again
   [INFO FLW-0961] round 1: worst slew 98.6% (place24509/A), capacitance 77.5% of the limit, hold 0.013 ns, setup -0.028 ns

The net of ``input5431`` then kept its route (77 fF against 72 fF, 0.517 ns), round 1 moved
196 cells instead of 378 and routed 433 nets again instead of 765, and the
worst pin after round 1 fell from 165.0% to 98.6%, so a second round is
still needed. Why ``place24509/A`` reads 98.6% was not examined. The lock
is not in the flow of this release: it would change the base run and with
it revision B's resized cells and margin, and the probe's detailed routing
ran at 4 threads, not at the flow's 8, so it needs a run of its own
through both sign-offs.

Verdicts
--------

Revision A (``signoff/jessore_pdet.toml``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        12 of 12 items passed, 376 s
   PASS  slack        39 of 39 items passed, 502 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  gatesim      16 of 16 items passed, 1201 s
   PASS  lvs          12 of 12 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 1287 s
   PASS  rtl          7 of 7 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 3735 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=48109 die_area_um2=3.2687e+06
            core_area_um2=3.1328e+06 cell_area_um2=8.0479e+05 wire_length_um=3.042e+06 power_mw=58.203 period_ns=8.68
            setup_slack_ns=0.31655 hold_slack_ns=0.054258 timed_endpoints=27007 exceptions=11 excepted_endpoints=6026
            max_delays_ns=53.68
   SIGNOFF PASS jessore_pdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B (``signoff/jessore_pdet_b.toml``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        12 of 12 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  frozen       5 of 5 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  lvs          12 of 12 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 3499 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=48109 die_area_um2=3.2687e+06
            core_area_um2=3.1328e+06 cell_area_um2=8.0487e+05 wire_length_um=3.0421e+06 power_mw=60.609 period_ns=8.333
            setup_slack_ns=0.062978 hold_slack_ns=0.054232 timed_endpoints=27007 exceptions=11 excepted_endpoints=6026
            max_delays_ns=53.333 eco_changed_pct=0.060469
   SIGNOFF PASS jessore_pdet_b: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed against ``runs/signoff.csv`` as committed,
without ``--record``: every recorded figure equals route-9's, revision B's
those of the stage of ``674be2b`` on route-9's revision A.

Sign-off's layout checks on the base run's own database, before any ECO
(``make base-drc``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3691 s
   SIGNOFF PARTIAL jessore_pdet_base (not signed off): 1 passed; not run: lock, design, ...

.. list-table:: Sign-off figures of release 2.0
   :header-rows: 1

   * - figure
     - revision A, 8.68 ns
     - revision B, 8.333 ns
   * - setup slack, slow, ``func``
     - +0.317 ns, ``u_mixer.step[3]`` to ``u_mixer.sum[8]``
     - +0.063 ns, the same path
   * - hold slack, fast
     - +0.054 ns, ``g_lane[2].u_lane.value_index[2]`` to ``u_peak.evt_index[10]`` (scan input)
     - +0.054 ns, the same path
   * - output setup, slow
     - 2.228 ns, ``rpl_data[13]``
     - 2.053 ns, ``rpl_data[13]``
   * - worst slew, slow
     - 0.4947 ns of 0.5952 (83.1%, ``u_fft.u_store2.u_macro/B_DIN[5]``)
     - the same
   * - worst capacitance, slow
     - 47.83 fF of 64 (74.7%, ``u_replay.u_bank0.u_macro/A_DOUT[15]``)
     - the same
   * - worst fanout
     - 8 of 8 (``_42278_/Y``)
     - the same
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.120% / 0.116% (1.44 / 1.40 mV), 570 feed points each
     - 0.125% / 0.121% (1.50 / 1.45 mV)
   * - power, workload, typical
     - 58.20 mW
     - 60.61 mW
   * - DRC (862 rules) and LVS
     - 0 markers, clean (171,494 instances, 48,881 nets, 286 ports compared)
     - 0 markers, clean (171,484 instances, 48,881 nets, 286 ports compared)
   * - cells, cell area, utilization
     - 48,375 routed (37,179 without buffers and ties), 804,786 um2, 52.9%
     - 48,375, 804,873 um2, 52.9%
   * - coverage
     - 98.9% of lines, 98.6% of branches; 99.4% and 99.0% with the chirp bench
     - 98.9% and 98.6% (revision B's configuration lists no extra bench)
   * - mutants (design's own bench alone)
     - 29 of 30 and 17 of 20 caught
     - the same
   * - netlist against RTL (``rtl``)
     - 5,488 of 5,491 registers proved; 3 of 18,872 compare points rest on 20,000 random cycles
     - the same

Revision B's ECO proofs
-----------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 540 s
         logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         cells_added 0, cells_removed 0, cells_resized 25, cells_moved 12, nets_rerouted 182
   PASS  equiv        outputs: 141 of 141 proved equal to the synthesised netlist
                      registers: 5465 of 5465 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 5488 of 5491 registers' next states proved equal to the RTL
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 18872 compare points rest on 20000 random cycles
               (g_lane[0..2].u_lane.record_errors[6])
   PASS  goals        eco_changed_pct 0.060469 (at most 2)

``frozen`` compares revision B with revision A's database of the same run.
Both proofs compare only with ``scan_en`` at 0; the scan shift simulation
covers the chains.

Flow timing against sign-off
----------------------------

The flow's routed timing of each revision of the release (``make
routed-timing`` with ``ROUTED_TIMING_DB`` set to the release clone's
``reva`` and ``revb`` ``6_final.odb`` and ``REPORTS`` set to a folder of
its own, run while revision B's sign-off and the base run's DRC ran)
beside the release sign-off's worst slack of the same mode and corner
(``scripts/timing_compare.py``, prefix ``6_``):

.. code-block:: text

   revision mode  corner own setup  sign-off    diff  own hold  sign-off    diff
   a        func  slow       0.317     0.317    +0ps     0.178     0.178    +0ps
   a        func  typ        1.863     1.863    -0ps     0.100     0.100    +0ps
   a        func  fast       2.649     2.649    +0ps     0.054     0.054    -0ps
   a        shift slow       6.048     6.048    +0ps     0.178     0.178    +0ps
   a        shift typ        7.523     7.523    -0ps     0.100     0.100    +0ps
   a        shift fast       8.309     8.309    +0ps     0.054     0.054    -0ps
   b        func  slow       0.063     0.063    +0ps     0.178     0.178    +0ps
   b        func  typ        1.769     1.769    -0ps     0.100     0.100    +0ps
   b        func  fast       2.509     2.509    +0ps     0.054     0.054    -0ps
   b        shift slow       6.269     6.269    +0ps     0.178     0.178    +0ps
   b        shift typ        7.603     7.603    +0ps     0.100     0.100    +0ps
   b        shift fast       8.342     8.342    -0ps     0.054     0.054    -0ps

No difference reaches 1 ps, so none needs explaining.

Own checks and views
--------------------

.. code-block:: text

   a floorplan PASS utilization 52.9% (target 52% +- 2.0)
   a sram-offset PASS 22 leads, 0.31 to 0.88 ns
   a timing-func PASS 8.68 ns: slow setup 0.317 hold 0.178 typ setup 1.863 hold 0.100 fast setup 2.649 hold 0.054
   a timing-shift PASS 20.0 ns: slow setup 6.048 hold 0.178 typ setup 7.523 hold 0.100 fast setup 8.309 hold 0.054
   a timing-selftest PASS fails at 6 ns, as it must: slow setup -2.363 hold 0.178
   a electrical-margin PASS worst slew 83.1% (u_fft.u_store2.u_macro/B_DIN[5], slow), worst cap 74.7% (u_replay.u_bank0.u_macro/A_DOUT[15], slow)
   a electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   a scan-shift PASS 9 chains, scan flops 5461, in chains 5461
   a scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   a idle-power PASS idle over workload, standard cells: 7.4% (limit 15%)
   b floorplan PASS utilization 52.9% (target 52% +- 2.0)
   b sram-offset PASS 22 leads, 0.31 to 0.88 ns
   b timing-func PASS 8.333 ns: slow setup 0.063 hold 0.178 typ setup 1.769 hold 0.100 fast setup 2.509 hold 0.054
   b timing-shift PASS 20.0 ns: slow setup 6.269 hold 0.178 typ setup 7.603 hold 0.100 fast setup 8.342 hold 0.054
   b timing-selftest PASS fails at 6 ns, as it must: slow setup -2.270 hold 0.178
   b electrical-margin PASS worst slew 83.1% (u_fft.u_store2.u_macro/B_DIN[5], slow), worst cap 74.7% (u_replay.u_bank0.u_macro/A_DOUT[15], slow)
   b electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   b scan-shift PASS 9 chains, scan flops 5461, in chains 5461
   b scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   b idle-power PASS idle over workload, standard cells: 7.4% (limit 15%)
   a views check: all 13 views read back in build/views/a (70 s)
   b views check: all 13 views read back in build/views/b (78 s)
   views self-test: views selftest: the check rejected an abstract whose obstructions cover the pins, as it must

Pin access on each revision's abstract, and on the self-test's abstract of
release 1.0's kind (``write_abstract_lef -bloat_occupied_layers``, from
revision A):

.. code-block:: text

   pin_access               ok 284 of 284 nets connected, 0 violations, 0 nets against an obstruction, straps fed through TopVia2: VDD 32 of 32, VSS 32 of 32 (13 s)
   pin_access               ok 284 of 284 nets connected, 0 violations, 0 nets against an obstruction, straps fed through TopVia2: VDD 32 of 32, VSS 32 of 32 (13 s)
   pin_access               FAIL 284 of 284 nets connected, 0 violations, 284 nets against an obstruction, straps fed through TopVia2: VDD 0 of 32, VSS 0 of 32 (5 s)

The router's 103 DRT-0422 warnings in each pin-access run are one for each
of the 103 Metal2 pins, as in release 1.1. The abstracts' windows hold 82
covered rectangles of other nets in each revision (12 on Metal2, 33 on
Metal3, 37 on Metal4), and no cell or SRAM lies near a window.

Against release 1.1
-------------------

.. list-table:: Figures of release 1.1 (commit ``8962be1``) and of release 2.0 (commit ``55ece16``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - cells by unit, hierarchy kept (``make unit-size``; ``doc/implementation.rst``, Size by unit)
     - 47,525: FFT and dechirper 18,555, event 3,372, peak 3,708, replay 3,011, registers 3,019, discriminator 2,212
     - 41,417: FFT, dechirper and ``u_cmul`` 12,750, event 3,178, peak 3,676, replay 2,927, registers 3,039, discriminator 2,212
   * - synthesized cells, flat, without ABC's buffers
     - 44,722
     - 37,186 (sign-off's ``size``: 37,179 buffers and ties aside)
   * - placed cells
     - 57,838
     - 44,771 (run placement-5, the same flow up to placement)
   * - routed cells, revision A
     - 61,333
     - 48,375
   * - cell area, revision A
     - 938,047 um2
     - 804,786 um2 (-14.2%)
   * - die
     - 2,396.16 x 1,496.88 um, 3,586,764 um2
     - 2,287.68 x 1,428.84 um, 3,268,729 um2 (-8.9%)
   * - utilization, routed
     - 52.0%
     - 52.9%
   * - setup slack, slow ``func``, revision A at 8.68 ns / revision B at 8.333 ns
     - +0.386 / +0.213 ns
     - +0.317 / +0.063 ns
   * - hold slack, fast, revision A / B
     - +0.055 / +0.055 ns
     - +0.054 / +0.054 ns
   * - power, workload, typical, revision A / B
     - 60.04 / 62.52 mW
     - 58.20 / 60.61 mW
   * - idle standard-cell power over workload, revision A / B
     - 7.3% / 7.2%
     - 7.4% / 7.4% (4.464 against 60.470 mW, 4.633 against 62.972 mW)
   * - static IR drop, worst rail, revision A / B
     - 0.133% / 0.139% (``VSS``)
     - 0.120% (``VDD``) / 0.125% (``VDD``)
   * - worst slew and capacitance against their limits, both revisions
     - 82.0% and 73.9%
     - 83.1% and 74.7%
   * - cells changed by ``reva``
     - 8 hold buffers added
     - 6 hold buffers added
   * - cells changed by ``revb``
     - none (0%)
     - 25 resized (0.05%)
   * - ``make signoff`` run time
     - 4 hours 31 minutes
     - 3 hours 52 minutes

The die shrinks with the cell area, since the outline is derived from the
synthesized area at 52% and 1.6:1 (``flow/outline.tcl``); routed
utilization came out at 52.9% against 52.0%, because the growth factors
from synthesis to routing were measured on release 1.1. Setup margin at
8.333 ns fell from +0.213 to +0.063 ns: the worst path of revision B
runs through 21 ``sg13g2_buf_1`` repeaters that the global-route stage's
setup repair put in series to ``u_mixer.sum[8]`` (``runs/route-9.rst``,
The path that misses), and the ECO stage only resizes and swaps pins on it.

Not checked
-----------

Sign-off notes that density was not checked and that the SRAMs are black
boxes inside DRC and LVS. The pin-access check ends its routes on each
pin's own layer, so a via dropped onto a pin from the layer above is not
exercised, and the abstract writer's covering of cell and SRAM shapes in a
pin window found nothing to cover in this design. The release rebuilt
route-9's figures, but route-9's databases were on a machine that has
since been replaced, so the databases themselves were not compared by
checksum as in release 1.1.
