Release 1.1
===========

Release 1.1 is one ``make signoff`` in a fresh clone of commit ``8962be1``,
whose ``build/`` was an empty folder, with the lock beside the clone, so
that sign-off's ``lock`` check compared the locked limits (``PASS lock``
in both sign-offs). It started at 18:01:28 UTC and ended at 22:32:36 UTC
(4 hours 31 minutes), and ``make signoff`` exited with status 0. Its last
lines:

.. code-block:: text

   views self-test: views selftest: the check rejected an abstract whose obstructions cover the pins, as it must
   RELEASE CHECKS PASS

In that time, at 8 threads, it built the base run to GDS (1 hour 53
minutes: synthesis to global route 28 minutes, detailed routing with its
three repair rounds 81 minutes), ran the revision A ECO stage ``reva`` (18
minutes), signed off revision A (77 minutes) while the ``revb`` stage built
revision B (18 minutes), signed off revision B (77 minutes) beside sign-off's
layout checks on the base run's database alone, then ran the own checks on
both databases, built and read back the hand-off views and ran the views'
self-test (41 minutes together). The summary counts 139 minutes from the
first sign-off.

The flow of commit ``8962be1`` is that of run route-6 (commit ``beb2baf``).
The commits between them change only the repair rounds' message (each round
now names its worst pin), ``scripts/timing_compare.py``, records and docs.
The release rebuilt route-6's databases exactly: the ``6_final.def`` of the
base run, of ``reva`` and of ``revb`` have the same MD5 checksums as
route-6's (``de85e09f``, ``6d9f8fdb`` and ``7edaa1ab``), and so have the base
run's ``6_final.v`` and, but for its date line, its ``6_final.spef``.

Flow
----

Global routing ended as in route-6 (``Total 1911788 466758 24.41% 0 / 0 /
0``). The repair rounds after detailed routing, from the release run's log:

.. code-block:: text

   [INFO FLW-0960] round 1: 221 cells added, resized or moved; 487 nets to route again
   [INFO FLW-0961] round 1: worst slew 142.6% (u_fft.u_store3.u_macro/B_DIN[15]), capacitance 94.0% of the limit, hold 0.009 ns, setup 0.214 ns
   [INFO FLW-0960] round 2: 30 cells added, resized or moved; 60 nets to route again
   [INFO FLW-0961] round 2: worst slew 132.2% (u_fft.u_store3.u_macro/B_DIN[6]), capacitance 73.9% of the limit, hold 0.009 ns, setup 0.214 ns
   [INFO FLW-0960] round 3: 3 cells added, resized or moved; 5 nets to route again
   [INFO FLW-0961] round 3: worst slew 82.0% (u_replay.u_bank3.u_macro/A_MEN), capacitance 73.9% of the limit, hold 0.009 ns, setup 0.214 ns

The input that route-6 left unnamed after rounds 1 and 2 is a data input of
the FFT store ``u_fft.u_store3``: ``B_DIN[15]`` after round 1 and
``B_DIN[6]`` after round 2, each over its limit, which the next round
mended. Why a round leaves such a pin over its limit was not examined.

ECO stages:

.. code-block:: text

   reva  [INFO RSZ-0098] No setup violations found
         [INFO RSZ-0032] Inserted 8 hold buffers.
         added 8, resized 0, moved 0, removed 0: 8 (0.01%, limit 2%)
   revb  [INFO RSZ-0098] No setup violations found
         [INFO RSZ-0033] No hold violations found.
         added 0, resized 0, moved 0, removed 0: 0 (0.00%, limit 2%)

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4591 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3805e+05 wire_length_um=3.3891e+06 power_mw=60.042 period_ns=8.68
            setup_slack_ns=0.38605 hold_slack_ns=0.055303 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.68
   SIGNOFF PASS jessore_pdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4601 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3805e+05 wire_length_um=3.3891e+06 power_mw=62.517 period_ns=8.333
            setup_slack_ns=0.21279 hold_slack_ns=0.055185 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.333 eco_changed_pct=0
   SIGNOFF PASS jessore_pdet_b: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed against ``runs/signoff.csv`` as committed,
without ``--record``: every figure equals route-6's.

.. list-table:: Sign-off figures of release 1.1
   :header-rows: 1

   * - figure
     - revision A, 8.68 ns
     - revision B, 8.333 ns
   * - setup slack, slow, ``func``
     - +0.386 ns, ``rpl_ready`` to ``u_replay.spill[1][11]``
     - +0.213 ns, the same path
   * - hold slack, fast
     - +0.055 ns, ``rpl_req_count[4]`` to ``u_replay.req_count[4]``
     - +0.055 ns, the same path
   * - output setup, slow
     - 1.908 ns, ``rpl_data[5]``
     - 1.734 ns, ``rpl_data[5]``
   * - worst slew, slow
     - 0.4882 ns of 0.5952 (82.0%, ``u_replay.u_bank3.u_macro/A_MEN``)
     - the same
   * - worst capacitance, slow
     - 47.29 fF of 64 (73.9%, ``u_peak.u_hist1.u_macro/A_DOUT[16]``)
     - the same
   * - worst fanout
     - 8 of 8 (``_088769_/Y``)
     - the same
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.1245% / 0.1333% (1.49 / 1.60 mV)
     - 0.1297% / 0.1388% (1.56 / 1.67 mV)
   * - power, workload, typical
     - 60.04 mW
     - 62.52 mW
   * - DRC (862 rules) and LVS
     - 0 markers, clean
     - 0 markers, clean
   * - cells, cell area, utilization
     - 61,333, 938,047 um2, 52.0%
     - 61,333, 938,047 um2, 52.0%

Revision B's ECO proofs
-----------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 527 s
         logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58
   PASS  equiv        outputs: 141 of 141 proved equal to the synthesised netlist
                      registers: 5778 of 5778 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 5831 of 5834 registers' next states proved equal to the RTL
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 19841 compare points rest on 20000 random cycles
   PASS  goals        eco_changed_pct 0 (at most 2)

``frozen`` compares revision B with revision A's database of the same run.
The ``revb`` stage changed no cell and queued no net for rerouting; the 58
nets with changed wiring come from the router's incremental passes, which
the stage runs even with nothing to route again (``runs/route-6.rst``).
Both proofs compare only with ``scan_en`` at 0; the scan shift simulation
covers the chains.

Sign-off's layout checks on the base run's own database, before any ECO
(``make base-drc``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4777 s
   SIGNOFF PARTIAL jessore_pdet_base (not signed off): 1 passed; not run: lock, design, ...

Flow timing against sign-off
----------------------------

The flow's routed timing of each revision of the release (``make
routed-timing`` with ``ROUTED_TIMING_DB`` set to the release clone's
``reva`` and ``revb`` ``6_final.odb`` and ``REPORTS`` set to a folder of
its own, run after the sign-offs had ended) beside the release sign-off's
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

No difference reaches 1 ps, so none needs explaining. Revision B's ``func``
figures are those of revision A's database timed at 8.333 ns, since the
``revb`` stage changed nothing.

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
   a views check: all 13 views read back in build/views/a (95 s)
   b views check: all 13 views read back in build/views/b (93 s)
   views self-test: views selftest: the check rejected an abstract whose obstructions cover the pins, as it must

The worst pin of each revision against its slew and capacitance limits is
the same: ``u_replay.u_bank3.u_macro/A_MEN`` at 82.0% of its slew limit and
``u_peak.u_hist1.u_macro/A_DOUT[16]`` at 73.9% of its capacitance limit,
both at the slow corner, as sign-off's ``electrical`` check also reads them.
Idle power is 4.544 against 62.461 mW in revision A and 4.711 against
65.061 mW in revision B, at the typical corner with each sign-off's
parasitics. The SRAM clock lead is 0.69 to 0.98 ns at the slow corner and
0.31 to 0.43 ns at the fast corner in both revisions.

``pin_access`` on each revision's abstract, and on the self-test's abstract
of release 1.0's kind (``write_abstract_lef -bloat_occupied_layers``, from
revision A):

.. code-block:: text

   pin_access               ok 284 of 284 nets connected, 0 violations, 0 nets against an obstruction, straps fed through TopVia2: VDD 33 of 33, VSS 34 of 34 (12 s)
   pin_access               ok 284 of 284 nets connected, 0 violations, 0 nets against an obstruction, straps fed through TopVia2: VDD 33 of 33, VSS 34 of 34 (12 s)
   pin_access               FAIL 284 of 284 nets connected, 0 violations, 284 nets against an obstruction, straps fed through TopVia2: VDD 0 of 33, VSS 0 of 34 (6 s)

The router's 103 DRT-0422 warnings in each pin-access run are one for each
of the 103 Metal2 pins: the test top lies half a pitch off the block's
Metal2 tracks on purpose, and every such pin was still routed.

Against release-1.0
-------------------

.. list-table:: Figures of release-1.0 (commit ``86a8d01``) and of release-1.1 (commit ``8962be1``)
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1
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
     - 83.3% on an SRAM ``A_DOUT[16]``, slow (``scripts/electrical_margin`` on release-1.0's databases; not in the release-1.0 record)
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
   * - flow's routed slack against sign-off's, slow ``func``, revision A
     - not recorded in release-1.0; route-5, which it rebuilt, read +0.099 ns at 8.333 ns where sign-off read -0.0008 ns at 8.68 ns
     - equal within 1 ps at every corner and mode, both revisions
   * - own abstract: pins reachable (``pin_access``)
     - 284 nets against an obstruction, 0 of 67 straps fed
     - 0 nets against an obstruction, 67 of 67 straps fed
   * - ``lock`` in the release clone
     - not applicable (no lock beside the clone)
     - PASS
   * - ``make signoff`` exit status, duration
     - 2 (summary pattern), 2 hours 10 minutes
     - 0, 4 hours 31 minutes

Setup rose because the base run now repairs against sign-off's scaled
parasitics and closes 8.333 ns on its own, where before it closed 8.333 ns
only on nominal capacitance. Revision A has 54 more cells, from the repair
rounds after detailed routing, which now go on to 85% of the slew and
capacitance limits. The release took 4 hours 31 minutes against release
1.0's 2 hours 10 minutes: the base run took 1 hour 53 minutes against 57
minutes and ``reva`` 18 minutes against 8, and sign-off's DRC now also runs
on the base run, beside revision B's sign-off.

Not checked
-----------

Sign-off notes that density was not checked and that the SRAMs are black
boxes inside DRC and LVS. The pin-access check ends its routes on each
pin's own layer, so a via dropped onto a pin from the layer above is not
exercised, and the abstract writer's covering of cell and SRAM shapes in a
pin window found nothing to cover in this design. The margin check judges
6,629 pins that STA leaves out of its capacitance check by the project's
own Liberty reading alone.
