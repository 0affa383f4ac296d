Release 1.0
===========

Release 1.0 is one ``make signoff`` in a fresh clone of commit ``86a8d01``,
whose ``build/`` was an empty folder. It started at 04:31:07 UTC and ended
at 06:41:22 UTC (2 hours 10 minutes). In that time it built the flow to GDS (57
minutes, 8 threads), ran the revision A ECO stage ``reva`` (8 minutes), signed off
revision A while the ``revb`` stage built revision B, signed off revision B,
ran the own checks on both databases, built and read back the hand-off views
and ran the views' self-test.

The base run is the same as run route-5: its ``6_final.def`` has the same
checksum, and the ECO stages made the same changes (``reva``: 8 added, 1
resized, 4,507 Metal3 pads enlarged; ``revb``: 2 resized).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS jessore_pdet: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3712e+05 wire_length_um=3.3894e+06 power_mw=60.034 period_ns=8.68
            setup_slack_ns=0.11653 hold_slack_ns=0.054581 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.68

   SIGNOFF PASS jessore_pdet_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: bench_cycles_per_adc_sample=12 bench_agc_latency_cycles=7 synth_cells=94717 die_area_um2=3.5868e+06
            core_area_um2=3.4444e+06 cell_area_um2=9.3713e+05 wire_length_um=3.3894e+06 power_mw=62.509 period_ns=8.333
            setup_slack_ns=0.13287 hold_slack_ns=0.0544 timed_endpoints=28256 exceptions=11 excepted_endpoints=6024
            max_delays_ns=53.333 eco_changed_pct=0.0032686

``lock`` had nothing to compare in the clone, which has no lock beside it.
The lock was compared in the working copy before the release (``PASS lock
2 of 2``, the figure runs of route-5), and the limits file is the one of
commit ``86a8d01``.

Both ``record`` checks passed against ``runs/signoff.csv`` without
``--record`` (17 of 17 items for revision A, 18 of 18 for revision B). Every
figure equals the recorded one, since the release rebuilt the databases of
route-5 exactly.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - revision A, 8.68 ns
     - revision B, 8.333 ns
   * - setup slack, slow, ``func``
     - +0.117 ns, ``rpl_ready`` to ``u_replay.spill[1][11]``
     - +0.133 ns, ``u_dechirp.point_phase[0][4]`` to ``u_dechirp.im_save[50]``
   * - hold slack, fast
     - +0.055 ns, ``u_regs.xrdata[0]`` to ``u_regs.phase[2]`` (scan data)
     - +0.054 ns, the same path
   * - output setup, slow
     - 1.901 ns, ``rpl_data[5]``
     - 1.727 ns, ``rpl_data[5]``
   * - worst slew, slow
     - 0.996 ns of 1.0 (``_117855_/A``)
     - 0.546 ns of 0.595 (``u_fft.u_store2.u_macro/B_ADDR[3]``)
   * - clock-pin slew, typical
     - 69.6 ps of 150
     - 69.6 ps of 150
   * - port skew, slow, ``clk`` / ``apb_pclk``
     - 0.129 / 0.128 ns
     - 0.130 / 0.128 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.125% / 0.133% (1.49 / 1.60 mV)
     - 0.130% / 0.139% (1.56 / 1.67 mV)
   * - power, workload, typical
     - 60.03 mW
     - 62.51 mW
   * - DRC (862 rules) and LVS
     - 0 markers, clean
     - 0 markers, clean
   * - coverage, lines / branches
     - 98.9% / 98.6%
     - 98.9% / 98.6%
   * - mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - cells, cell area, utilization
     - 61,279, 937,119 um2, 52.0%
     - 61,279, 937,132 um2, 52.0%

Revision B's ECO proofs
-----------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 217 s
         logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         cells_added 0, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 64
   PASS  equiv        outputs: 141 of 141 proved equal to the synthesised netlist
                      registers: 5778 of 5778 registers' next states proved equal to the synthesised netlist
   PASS  rtl          registers: 5831 of 5834 registers' next states proved equal to the RTL
                      random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 19841 compare points rest on 20000 random cycles
               (g_lane[0..2].u_lane.record_errors[6])
   PASS  goals        eco_changed_pct 0.0032686 (at most 2)

``frozen`` compares revision B with revision A's database of the same run.
Both proofs compare only with ``scan_en`` at 0, which leaves out the scan
outputs; the scan shift simulation covers the chains.

Own checks and views
--------------------

.. code-block:: text

   a floorplan PASS utilization 52.0% (target 52% +- 2.0)
   a sram-offset PASS 22 leads, 0.32 to 0.98 ns
   a timing-func PASS 8.68 ns: slow setup 0.331 hold 0.180 fast setup 2.546 hold 0.057
   a timing-shift PASS 20.0 ns: slow setup 5.991 hold 0.180 fast setup 8.206 hold 0.057
   a timing-selftest PASS fails at 6 ns, as it must: slow setup -2.107 hold 0.180 fast setup 1.206 hold 0.057
   a scan-shift PASS 9 chains, scan flops 5774, in chains 5774
   a scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   a idle-power PASS idle over workload, standard cells: 7.3% (limit 15%)
   b floorplan PASS utilization 52.0% (target 52% +- 2.0)
   b sram-offset PASS 22 leads, 0.32 to 0.98 ns
   b timing-func PASS 8.333 ns: slow setup 0.415 hold 0.180 fast setup 2.470 hold 0.057
   b timing-shift PASS 20.0 ns: slow setup 6.248 hold 0.180 fast setup 8.303 hold 0.057
   b timing-selftest PASS fails at 6 ns, as it must: slow setup -1.890 hold 0.180 fast setup 1.303 hold 0.057
   b scan-shift PASS 9 chains, scan flops 5774, in chains 5774
   b scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   b idle-power PASS idle over workload, standard cells: 7.2% (limit 15%)
   views check: all 12 views read back in build/views/a (28 s)
   views check: all 12 views read back in build/views/b (28 s)
   views selftest: the check rejected an abstract without its VDD and VSS pins, as it must

The routed timing of the own checks reads the flow's extraction at nominal
capacitance, which is why it shows more setup slack than sign-off. The SRAM
clock lead is 0.70 to 0.98 ns at the slow corner and 0.32 to 0.43 ns at the
fast corner in both revisions. Idle power is 4.548 against 62.452 mW in
revision A and 4.715 against 65.052 mW in revision B, at the typical corner
with the parasitics that each sign-off extracted.

The release run's ``make signoff`` ended with exit status 2, and its summary
with ``RELEASE CHECKS FAIL``:

.. code-block:: text

   a views FAIL: no check in build/signoff/views.log
   b views FAIL: no check in build/signoff/views.log
   RELEASE CHECKS FAIL
   make: *** [Makefile:116: signoff] Error 1

Every check had passed. The summary looked for the views check's line with
a relative path (``in build/views/a``), and the check printed an absolute
one under the release clone. Paths in the quoted lines are shown relative
to the project. Commit ``9d17908`` fixes the pattern. The fixed summary, run on the
release run's own logs without running anything again, ends:

.. code-block:: text

   a views check: all 12 views read back in build/views/a (28 s)
   b views check: all 12 views read back in build/views/b (28 s)
   views self-test: views selftest: the check rejected an abstract without its VDD and VSS pins, as it must
   RELEASE CHECKS PASS

A ``make signoff`` of commit ``9d17908`` itself has not been run.

Figures that moved
------------------

Against runs route-4 and eco-1, which signed off revision A and B before:

* Setup slack of revision A fell from +0.157 to +0.117 ns. The Metal5 grid
  changed placement and routing (run route-5), and the ECO stage now closes
  revision A with a 0.15 ns margin on sign-off-like parasitics only where
  paths fell short, which left ``rpl_ready`` the worst path.
* Hold slack of revision A rose from +0.025 to +0.055 ns, from the ECO
  stage's hold repair at a 0.05 ns margin.
* Revision B needed 2 resized cells instead of 17 changes, because it starts
  from revision A after its own ECO stage.
* Static IR drop on ``VSS`` fell from 0.18% to 0.13%. The Metal5 straps join
  a quarter of the rails along their length, and the feed points are now
  taken on the frozen outline (618 on ``VDD`` and 638 on ``VSS``, against
  588 each before).
* Power fell from 60.21 to 60.03 mW (A) and from 62.69 to 62.51 mW (B).

Not checked
-----------

Sign-off notes that density was not checked and that the SRAMs are black
boxes inside DRC and LVS. The Metal3 pads of the rail stacks are enlarged by
the ECO stage, not by the floorplan step, so the base run's own database
(not a revision) still fails M3.d.
