Route 6: a legal grid, post-route timing as sign-off takes it, slew margin
========================================================================

Route 6 rebuilt the whole flow from an empty ``build/`` in the working copy
with the flow of commit ``beb2baf`` (RTL of ``3d7266f``), and then ran
both ECO stages, the whole sign-off of both revisions, sign-off's layout
checks on the base run's database alone, the own checks and the views. It
is not a release: the release run of this flow, one ``make signoff`` in a
fresh clone with the lock beside it, has not been run (see Not run below).
Against run route-5 and release-1.0 the run changes four things:

* the floorplan step draws the Metal3 pads of the rail stacks
  (``flow/pdn_post.tcl``), and the ECO stage no longer patches them;
* the repair rounds after detailed routing (``flow/route_post.tcl``) and
  both ECO stages time the slow and fast corners on SPEF scaled 1.12 and
  0.88, with the constraints read after the parasitics, as sign-off does;
* the repair rounds go on until no input is above 85% of its slew or
  capacitance limit, with a buffer beside the driver of a net that
  ``repair_design`` leaves over that mark, and both ECO stages repair
  design rules with a 15% margin;
* the own checks time every corner (slow, typical, fast) on sign-off's
  scaled parasitics and check every pin against 90% of its slew and
  capacitance limits (``scripts/electrical_margin``).

Times, at 8 threads: synthesis to global route 30 minutes, detailed
routing with its repair 94 minutes (the first detailed route 26 minutes,
the three repair rounds 46), the base run to GDS 2 hours 8 minutes, the
``reva`` stage 16 minutes and the ``revb`` stage 21 minutes. A CI run shared
the machine during placement. The sign-offs
ran with 5 cores each, side by side with sign-off's DRC of the base run and
with the figure runs below.

Flow
----

Up to global routing the run equals route-5 figure for figure:

.. code-block:: text

   2_4_floorplan_pdn [INFO FLW-0973] added 4410 Metal1 to Metal5 stacks on 97 rails under core Metal5 straps
                     [INFO FLW-0974] 4507 Metal3 pads of rail stacks enlarged to the minimum area
   4_1_cts           after the tree and repair: slow setup wns 0.009, fast hold wns 0.093
   5_1_grt           Total  1911788  466758  24.41%  0 / 0 / 0
                     global route: slow setup wns -0.107 tns -2.310, fast hold wns 0.100
   5_2_route         [INFO DRT-0199]   Number of violations = 0.
                     detailed route, before repair, clk 8.333000 ns
                     slow  setup wns  -0.167 tns    -0.469   hold wns   0.155 tns     0.000
                     fast  setup wns   2.434 tns     0.000   hold wns   0.008 tns     0.000
                     [INFO FLW-0962] round 1: 23 sram outputs buffered beside the pin
                     [INFO FLW-0963] round 1: 18 nets over 85% of the slew limit buffered at the driver
                     [INFO FLW-0960] round 1: 221 cells added, resized or moved; 487 nets to route again
                     [INFO FLW-0961] round 1: worst slew 142.6%, capacitance 94.0% of the limit, hold 0.009 ns, setup 0.214 ns
                     [INFO FLW-0962] round 2: 4 sram outputs buffered beside the pin
                     [INFO FLW-0963] round 2: 5 nets over 85% of the slew limit buffered at the driver
                     [INFO FLW-0960] round 2: 30 cells added, resized or moved; 60 nets to route again
                     [INFO FLW-0961] round 2: worst slew 132.2%, capacitance 73.9% of the limit, hold 0.009 ns, setup 0.214 ns
                     [INFO FLW-0963] round 3: 1 nets over 85% of the slew limit buffered at the driver
                     [INFO FLW-0960] round 3: 3 cells added, resized or moved; 5 nets to route again
                     [INFO FLW-0961] round 3: worst slew 82.0%, capacitance 73.9% of the limit, hold 0.009 ns, setup 0.214 ns
                     [INFO ANT-0002] Found 0 net violations.

The flow's own period is 8.333 ns. Read as sign-off reads it, the routed
base run missed setup by 0.167 ns before repair, where route-5 had read
+0.104 ns on its nominal extraction. After the repair rounds it meets
8.333 ns with 0.214 ns to spare, and hold with 9 ps. After rounds 1 and 2
one input still read 142.6% and 132.2% of its slew limit; the rounds did
not yet name the pin, so it is not known which. Round 3 left the worst
input at 82.0%, ``u_replay.u_bank3.u_macro/A_MEN`` (0.49 ns against the
SRAM's 0.595 ns). Commit ``27cd0a5`` makes each round name its worst
pin; it changes only the message.

ECO stages
----------

.. code-block:: text

   reva  source database, extracted, before the ECO, clk 8.680000 ns
         slow  setup wns   0.387 tns     0.000   hold wns   0.155 tns     0.000
         fast  setup wns   2.688 tns     0.000   hold wns   0.009 tns     0.000
         [INFO FLW-0963] round eco: 0 nets over 85% of the slew limit buffered at the driver
         [INFO RSZ-0098] No setup violations found
         [INFO RSZ-0032] Inserted 8 hold buffers.
         added 8, resized 0, moved 0, removed 0: 8 (0.01%, limit 2%)
   revb  source database, extracted, before the ECO, clk 8.333000 ns
         slow  setup wns   0.212 tns     0.000   hold wns   0.161 tns     0.000
         fast  setup wns   2.514 tns     0.000   hold wns   0.055 tns     0.000
         [INFO FLW-0963] round eco: 0 nets over 85% of the slew limit buffered at the driver
         [INFO RSZ-0098] No setup violations found
         [INFO RSZ-0033] No hold violations found.
         added 0, resized 0, moved 0, removed 0: 0 (0.00%, limit 2%)

The base run closes revision A on its own figures: setup +0.387 ns at
8.68 ns and hold +9 ps. The ``reva`` stage adds 8 hold buffers only to
raise hold to its 0.05 ns margin. Revision A also meets 8.333 ns with
0.212 ns to spare, so the ``revb`` stage finds nothing to repair, and
revision B is revision A's database timed at 8.333 ns.

Sign-off
--------

``runs/signoff.csv`` was renewed first for both revisions with sign-off's
figure checks alone (``--only placement,routing,power,slack --record``,
with ``frozen,goals`` for revision B). The whole sign-off of each revision
ran beside it (``signoff run signoff/jessore_pdet.toml`` and
``signoff/jessore_pdet_b.toml``, 5 cores each), in the working copy, so
that ``lock`` compared the locked limits:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3805e+05 wire_length_um=3.3891e+06 power_mw=60.042 period_ns=8.68
            setup_slack_ns=0.38605 hold_slack_ns=0.055303 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.68
   SIGNOFF PASS jessore_pdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3805e+05 wire_length_um=3.3891e+06 power_mw=62.517 period_ns=8.333
            setup_slack_ns=0.21279 hold_slack_ns=0.055185 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.333 eco_changed_pct=0
   SIGNOFF PASS jessore_pdet_b: 31 passed; not applicable: rebuilt, levels, faults

DRC took 5,206 s in revision A's sign-off and 4,844 s in revision B's,
with the machine shared among the runs.

Revision B's ECO proofs
-----------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 742 s
         logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58
   PASS  equiv        outputs: 141 of 141 proved equal to the synthesised netlist
                      registers: 5778 of 5778 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 5831 of 5834 registers' next states proved equal to the RTL
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 19841 compare points rest on 20000 random cycles
   PASS  goals        eco_changed_pct 0 (at most 2)

The ``revb`` stage changed no cell and queued no net for rerouting, yet
``frozen`` counts 58 nets whose wiring differs from revision A's: the
stage's incremental detailed route reran the router's passes, which moved
some wires although no net was taken off. Logic, pins, outline and clock
tree are unchanged.

Sign-off's layout checks on the base run's own database, before any ECO
(``make base-drc``, which points a copy of revision A's configuration at
``base/6_final.odb`` and ``base/6_final.gds``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5311 s
   SIGNOFF PARTIAL jessore_pdet_base (not signed off): 1 passed; not run: lock, design, ...

The 862 KLayout rules find no marker in the base run: the Metal3 pads that
route-5 only got in the ECO stage are now drawn in the floorplan step.

Flow timing against sign-off
----------------------------

The flow's routed timing (``make routed-timing`` with
``ROUTED_TIMING_DB`` set to each revision's ``6_final.odb``: the flow's own
extraction of that database, scaled 1.12, 1.0 and 0.88, one corner a
session, the constraints read after the parasitics) beside sign-off's
worst slack of the same mode and corner (``scripts/timing_compare.py``,
prefix ``6_``):

.. code-block:: text

   revision mode  corner own setup  sign-off    diff  own hold  sign-off    diff
   a        func  slow       0.386     0.386    -0ps     0.161     0.161    +0ps
   a        func  typ        1.866     1.866    +0ps     0.107     0.107    -0ps
   a        func  fast       2.688     2.688    +0ps     0.055     0.055    -0ps
   a        shift slow       6.046     6.046    -0ps     0.161     0.161    +0ps
   a        shift typ        7.526     7.526    +0ps     0.107     0.107    -0ps
   a        shift fast       8.348     8.348    +0ps     0.055     0.055    -0ps
   b        func  slow       0.213     0.213    +0ps     0.161     0.161    +0ps
   b        func  typ        1.692     1.692    -0ps     0.107     0.107    -0ps
   b        func  fast       2.514     2.514    -0ps     0.055     0.055    -0ps
   b        shift slow       6.046     6.046    -0ps     0.161     0.161    +0ps
   b        shift typ        7.526     7.526    +0ps     0.107     0.107    +0ps
   b        shift fast       8.348     8.348    +0ps     0.055     0.055    -0ps

No difference reaches 1 ps. In route-5 the flow read +0.099 ns where
sign-off read -0.0008 ns at 8.68 ns: the flow had read nominal capacitance
at both corners, with the constraints read before the parasitics.

Slew and capacitance margin
---------------------------

.. code-block:: text

   a electrical-margin PASS worst slew 82.0% (u_replay.u_bank3.u_macro/A_MEN, slow), worst cap 73.9% (u_peak.u_hist1.u_macro/A_DOUT[16], slow)
   a electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   b electrical-margin PASS worst slew 82.0% (u_replay.u_bank3.u_macro/A_MEN, slow), worst cap 73.9% (u_peak.u_hist1.u_macro/A_DOUT[16], slow)
   b electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must

Sign-off's ``electrical`` check reads the same pins: ``A_MEN`` at 0.4882 ns
of 0.5952 ns and ``A_DOUT[16]`` at 47.29 fF of 64 fF at the slow corner.
The worst fanout is 8 of at most 8 (``_088769_/Y``). In release-1.0 the
worst slew was 99.6% of its limit in revision A (``_117855_/A``, 0.996 ns)
and 91.7% in revision B (``u_fft.u_store2.u_macro/B_ADDR[3]``).

Own checks and views
--------------------

.. code-block:: text

   a floorplan PASS utilization 52.0% (target 52% +- 2.0)
   a sram-offset PASS 22 leads, 0.31 to 0.98 ns
   a timing-func PASS 8.68 ns: slow setup 0.386 hold 0.161 typ setup 1.866 hold 0.107 fast setup 2.688 hold 0.055
   a timing-shift PASS 20.0 ns: slow setup 6.046 hold 0.161 typ setup 7.526 hold 0.107 fast setup 8.348 hold 0.055
   a timing-selftest PASS fails at 6 ns, as it must: slow setup -2.111 hold 0.161
   a electrical-margin PASS worst slew 82.0% (u_replay.u_bank3.u_macro/A_MEN, slow), worst cap 73.9% (u_peak.u_hist1.u_macro/A_DOUT[16], slow)
   a electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   a scan-shift PASS 9 chains, scan flops 5774, in chains 5774
   a scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   a idle-power PASS idle over workload, standard cells: 7.3% (limit 15%)
   b floorplan PASS utilization 52.0% (target 52% +- 2.0)
   b sram-offset PASS 22 leads, 0.31 to 0.98 ns
   b timing-func PASS 8.333 ns: slow setup 0.213 hold 0.161 typ setup 1.692 hold 0.107 fast setup 2.514 hold 0.055
   b timing-shift PASS 20.0 ns: slow setup 6.046 hold 0.161 typ setup 7.526 hold 0.107 fast setup 8.348 hold 0.055
   b timing-selftest PASS fails at 6 ns, as it must: slow setup -2.111 hold 0.161
   b electrical-margin PASS worst slew 82.0% (u_replay.u_bank3.u_macro/A_MEN, slow), worst cap 73.9% (u_peak.u_hist1.u_macro/A_DOUT[16], slow)
   b electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   b scan-shift PASS 9 chains, scan flops 5774, in chains 5774
   b scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   b idle-power PASS idle over workload, standard cells: 7.2% (limit 15%)

The views (``make views`` and ``make views-selftest``):

.. code-block:: text

   views check: all 13 views read back in build/views/a (124 s)
   views check: all 13 views read back in build/views/b (132 s)

``pin_access`` of revision A, and of the self-test's abstract:

.. code-block:: text

   pin_access               ok 284 of 284 nets connected, 0 violations, 0 nets against an obstruction, straps fed through TopVia2: VDD 33 of 33, VSS 34 of 34 (20 s)
   pin_access               FAIL 284 of 284 nets connected, 0 violations, 284 nets against an obstruction, straps fed through TopVia2: VDD 0 of 33, VSS 0 of 34 (6 s)
   views selftest: the check rejected an abstract whose obstructions cover the pins, as it must

The second line is the self-test's abstract of release 1.0's kind
(``write_abstract_lef -bloat_occupied_layers``), from revision A's
database.

The release summary (``scripts/signoff_summary.sh``), run on these logs,
found every verdict it looks for:

.. code-block:: text

   SIGNOFF PASS jessore_pdet: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jessore_pdet_b: 31 passed; not applicable: rebuilt, levels, faults
   base run: PASS  drc          3 of 3 items passed, 5311 s
   ...
   RELEASE CHECKS PASS

Against release-1.0
-------------------

.. list-table:: Figures of release-1.0 (commit ``86a8d01``) and of route-6
   :header-rows: 1

   * - figure
     - release-1.0
     - route-6
   * - setup slack, slow, ``func``, revision A at 8.68 ns
     - +0.117 ns
     - +0.386 ns
   * - setup slack, slow, ``func``, revision B at 8.333 ns
     - +0.133 ns
     - +0.213 ns
   * - hold slack, fast, revision A / B
     - +0.055 / +0.054 ns
     - +0.055 / +0.055 ns
   * - worst slew against its limit, revision A
     - 99.6% (``_117855_/A``, 0.996 of 1.0 ns, slow)
     - 82.0% (``u_replay.u_bank3.u_macro/A_MEN``, 0.488 of 0.595 ns, slow)
   * - worst slew against its limit, revision B
     - 91.7% (``u_fft.u_store2.u_macro/B_ADDR[3]``, 0.546 of 0.595 ns, slow)
     - 82.0% (the same pin as revision A)
   * - worst capacitance against its limit
     - 83.3% on an SRAM ``A_DOUT[16]``, slow (``scripts/electrical_margin`` on release-1.0's databases; not in the release record)
     - 73.9% (``u_peak.u_hist1.u_macro/A_DOUT[16]``, 47.3 of 64 fF, slow), both revisions
   * - power, workload, typical, A / B
     - 60.03 / 62.51 mW
     - 60.04 / 62.52 mW
   * - static IR drop ``VDD`` / ``VSS``, revision A
     - 0.125% / 0.133%, 618 and 638 feed points
     - 0.124% / 0.133%, 620 and 640 feed points
   * - static IR drop ``VDD`` / ``VSS``, revision B
     - 0.130% / 0.139%
     - 0.130% / 0.139%
   * - sign-off DRC on the base run's own database
     - 4,410 M3.d markers at the rail stacks (route-5, which release-1.0 rebuilt; DRC stopped once the other decks were read)
     - 0 markers, 862 rules
   * - cells changed by ``reva``
     - 8 added, 1 resized, and 4,507 Metal3 pads enlarged
     - 8 added
   * - cells changed by ``revb``
     - 2 resized (0.003%)
     - none (0%); 58 nets with changed wiring
   * - cells, revision A
     - 61,279
     - 61,333
   * - own abstract: pins reachable (``pin_access``)
     - 284 nets against an obstruction, 0 of 67 straps fed
     - 0 nets against an obstruction, 67 of 67 straps fed

Setup rose because the base run now repairs against sign-off's scaled
parasitics and so closes 8.333 ns on its own, where before it closed
8.333 ns only on nominal capacitance. Revision A has 54 more cells, from
the repair rounds after detailed routing, which now go on to 85% of the
slew and capacitance limits (round 1 added, resized or moved 221 cells,
where route-5's first round did so to 120).

Not run
-------

Release 1.1, one ``make signoff`` of the final commit in a fresh clone with
an empty ``build/`` and the lock beside it, has not been run. Route 6 ran
every step of it, but in the working copy, with the sign-offs started by
hand and ``runs/signoff.csv`` renewed on the way. From the times above, the
release run takes about four and a half hours here.
