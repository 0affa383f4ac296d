ECO 1: revision B at 8.333 ns
=============================

ECO 1 takes the routed database of run route-4 (revision A, commit
``5fee630``) to 8.333 ns with ``make revb`` (``eco/revision_b.tcl``), and
signs it off with ``signoff/jessore_pdet_b.toml``.

Before the ECO, with revision A's wires extracted at 1.12 times nominal
capacitance (slow) and 0.88 times (fast), the constraints at 8.333 ns gave:

.. code-block:: text

   revision A, extracted, before the ECO, clk 8.333000 ns
   slow  setup wns  -0.190 tns    -0.428   hold wns   0.123 tns     0.000
   fast  setup wns   2.532 tns     0.000   hold wns   0.014 tns     0.000
   setup violations 4, hold violations 0

Try 1, setup margin 0.05 ns
---------------------------

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0981] ECO: 11 added, 4 resized, 0 moved, 0 removed of 61199
   [INFO FLW-0982] ECO: 35 nets to route again

The ECO's own view after repair was +0.079 ns, but sign-off found one
endpoint 3 ps short at the slow corner (``rpl_ready`` to
``u_replay.read_bank[0]``, -0.003 ns); every other check run up to then
passed, ``frozen`` included. The input path's routed wire and the port's
driver differ enough from the ECO's estimate for the new nets that 0.05 ns
did not cover it. The sign-off run was stopped there.

Try 2, setup margin 0.15 ns
---------------------------

.. code-block:: text

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0981] ECO: 11 added, 5 resized, 0 moved, 0 removed of 61199
   [INFO FLW-0982] ECO: 40 nets to route again
   after the ECO's repair, before routing: slow setup wns 0.158, fast hold wns 0.051
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   added 11, resized 5, moved 0, removed 0: 16 (0.03%, limit 2%)

The whole ECO, from extraction to GDS, takes about 9 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/jessore_pdet_b.toml --record`` on the database and GDS
of try 2, both modes, three corners:

.. code-block:: text

   PASS  frozen       5 of 5 items passed (logic, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  slack        39 of 39 items passed
   PASS  electrical / clocks / routing / antenna / drc / lvs / rtl / equiv / gatesim / power / ir / mutants ...
   PASS  goals        eco_changed_pct 0.027783 (at most 2)
   figures: ... power_mw=62.688 period_ns=8.333 setup_slack_ns=0.023028 hold_slack_ns=0.05131 eco_changed_pct=0.027783
   SIGNOFF PASS jessore_pdet_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 11 cells added, 5 resized, 1 moved and 0 removed against
revision A (the script counts the moved one as resized), and 138 nets
rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (route-4)
     - revision B (eco-1)
   * - period of ``clk`` (ns)
     - 8.68
     - 8.333
   * - setup slack, slow, func (ns)
     - 0.157
     - 0.023, ``u_replay.u_bank3.rdata[16]`` to ``u_dechirp.decimated[0][30]``
   * - hold slack, worst corner (ns)
     - 0.025
     - 0.051, ``u_dechirp.load_data[24]`` to ``u_fft.load_data_q[24]`` (fast)
   * - output setup, slow (ns)
     - 1.875
     - 1.720, ``u_replay.rpl_data[5]`` to ``rpl_data[5]``
   * - power, workload, typical (mW)
     - 60.21
     - 62.69
   * - static IR drop, VDD / VSS
     - 0.12% / 0.18%
     - 0.13% / 0.18%
   * - cell area (um2)
     - 935,931
     - 936,129

Equivalence of the ECO
----------------------

Three checks of that sign-off run show that the ECO changed timing and
nothing else. ``frozen`` compares revision B's database with revision A's
(``[frozen]`` in ``signoff/jessore_pdet_b.toml``, against route-4's
``6_final.odb``). ``equiv`` proves the routed netlist equal to the
synthesized one, and ``rtl`` proves it equal to the RTL of ``3d7266f``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 307 s
         logic 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         cells_added 11, cells_removed 0, cells_resized 5, cells_moved 1, nets_rerouted 138
   PASS  equiv        6 of 6 items passed, 146 s
         outputs: 141 of 141 outputs proved equal to the synthesised netlist
         registers: 5778 of 5778 registers' next states proved equal to the synthesised netlist
         clocks, resets: 5774 of 5774 registers proved equal; macros: 2318 of 2318 macro inputs
         note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 671 s
         registers: 5831 of 5834 registers' next states proved equal to the RTL
         random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 3 of 19841 compare points rest on 20000 random cycles
               (g_lane[0..2].u_lane.record_errors[6])

The scan outputs are left out of both proofs, since they are compared only
with ``scan_en`` at 0; the scan shift simulation covers the chains. The
three ``record_errors[6]`` points of ``rtl`` rest on random runs in revision
A as well. The proofs are in ``build/signoff/jessore_pdet_b/frozen``,
``equiv`` and ``rtl`` after ``make revb-signoff``. The command below runs
them alone on the same databases; it was not run for this record.

.. code-block:: text

   signoff run signoff/jessore_pdet_b.toml --only lock,design,frozen,equiv,rtl --out build/signoff/eco_proofs
