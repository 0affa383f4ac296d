Route-7: release 2.0 RTL through both revisions and sign-off
============================================================

Run route-7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``9a6eb41`` (RTL of ``1210c99``, ties grouped in name order at the
floorplan step, repair rounds that buffer nets over 85% before
``repair_design``) with an empty ``build/``, started at 00:36:15 UTC at 8
threads. Before sign-off began, the clone took the later commits up to
``00a779d``, which change no flow input: the feed points of the new outline
in both sign-off configurations and the idle-power script's filter (run
placement-4). Revision B's sign-off ran in a second clone of the same
commit on the same ``build/`` as soon as ``revb`` was built, because with
``--record`` the make target starts it only after revision A's.

.. image:: route-7.png

Flow
----

Synthesis to global routing took 29 minutes (placement 12, tree 4, global
routing 11), detailed routing with three repair rounds 99 minutes, and the
base run reached GDS at about 02:55. Global routing ended with no overflow
(``Total 1692408 419719 24.80% 0 / 0 / 0``) and -0.103 ns at 8.333 ns, as
release 1.1 (-0.107 ns). The rounds:

.. code-block:: text

   [INFO FLW-0963] round 1: 80 nets over 85% of the slew limit buffered at the driver
   [INFO FLW-0960] round 1: 407 cells added, resized or moved; 838 nets to route again
   [INFO FLW-0961] round 1: worst slew 188.0% (u_replay.u_bank0.u_macro/A_DIN[10]), capacitance 95.9% of the limit, hold 0.041 ns, setup -0.087 ns
   [INFO FLW-0961] round 2: worst slew 114.8% (u_fft.u_store1.u_macro/B_DIN[30]), capacitance 77.6% of the limit, hold 0.041 ns, setup 0.320 ns
   [INFO FLW-0961] round 3: worst slew 126.8% (u_fft.u_store3.u_macro/B_DIN[0]), capacitance 73.1% of the limit, hold 0.041 ns, setup 0.320 ns

Each pin over its limit sat on a net that had read under 85% before round
1 and that round 1's ``repair_design`` had split with a ``sg13g2_buf_1``
(``wire21242``, ``wire21285``, ``wire21291``, none of them in the global
route database), which then drove 470, 369 and 330 um to the pin. Buffering
the nets over 85% first therefore did not end the pattern of release 1.1.
Revision A's ECO stage buffered the last net (1 net over 85%, 1
``repair_design`` buffer and 3 hold buffers, 5 cells of 47,711) and
revision B's changed nothing (0 cells). The flow now bars ``sg13g2_buf_1``
and ``sg13g2_buf_2`` from ``repair_design`` in the rounds and the ECO
stages, which no run has tried yet.

Revision A
----------

``SIGNOFF PASS jessore_pdet: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (``record`` is not judged while it is renewed),
from 03:16 to 04:29 UTC, DRC 4,380 s with 862 rules and 0 markers.

.. list-table:: Revision A at 8.68 ns, release 1.1 and route-7
   :header-rows: 1

   * - figure
     - release 1.1
     - route-7
   * - logic cells after synthesis, registers
     - 44,716, 5,780
     - 37,179, 5,467
   * - routed cells (sign-off's count, SRAMs apart)
     - 61,333
     - 47,706
   * - standard-cell area, utilization
     - 938,047 um2, 52.0%
     - 797,438 um2, 52.7%
   * - die
     - 2,396.16 x 1,496.88 um (3,586,764 um2)
     - 2,287.68 x 1,428.84 um (3,268,729 um2)
   * - setup, slow corner
     - +0.386 ns
     - +0.493 ns
   * - hold, fast corner
     - +0.055 ns
     - +0.055 ns
   * - workload power, typical corner
     - 60.04 mW
     - 57.18 mW
   * - static IR drop, VSS and VDD
     - 0.133% and 0.125%
     - 0.122% (1.46 mV) and 0.118%
   * - worst slew, capacitance (sign-off's ``electrical``)
     - 82.0%, 73.9%
     - 83.3% (``u_fft.u_store3.u_macro/B_BIST_MEN``), 73.1%
   * - wire length, vias
     - 3,389,083 um, 384,458
     - 3,046,261 um, 333,644
   * - coverage, lines and branches (both testbenches)
     - 98.9%, 98.6%
     - 99.4%, 99.0%
   * - mutants caught
     - 28 of 30, 16 of 20
     - 29 of 30, 17 of 20

The flow's own routed timing of revision A equals sign-off's within 1 ps
at every corner in both modes (own check: slow setup 0.493, hold 0.210;
typical 1.917 and 0.115; fast 2.703 and 0.055 ns).

Own checks of revision A
------------------------

.. code-block:: text

   a floorplan PASS utilization 52.7% (target 52% +- 2.0)
   a sram-offset PASS 22 leads, 0.31 to 0.95 ns
   a timing-func PASS 8.68 ns: slow setup 0.493 hold 0.210 typ setup 1.917 hold 0.115 fast setup 2.703 hold 0.055
   a electrical-margin FAIL ELECTRICAL MARGIN FAIL worst slew 83.3% (u_fft.u_store3.u_macro/B_BIST_MEN, slow), worst cap 137.7% (sg13g2_tiehi_428/L_HI, slow)
   a scan-shift PASS 9 chains, scan flops 5461, in chains 5461
   a idle-power PASS idle over workload, standard cells: 8.2% (limit 15%)

The margin check fails on the tie nets that the name-order grouping made
(``runs/placement-5.rst``): sign-off leaves constant nets out of its
capacitance check, the project's check does not. Idle power is 4.867 mW
against 59.401 mW in the workload window (release 1.1: 4.544 against
62.461, 7.3%).

Revision B
----------

``revb`` changed no cell (0 of 47,717). Revision B's sign-off ran in the
second clone from 03:36 to 04:54 UTC (DRC 4,425 s, 0 markers) and ended
``SIGNOFF PASS jessore_pdet_b: 30 passed; not applicable: rebuilt, levels,
faults, record``, with ``frozen`` at 0 changes of logic, pins, pin order,
outline and clock tree against revision A.

.. list-table:: Revision B at 8.333 ns, release 1.1 and route-7
   :header-rows: 1

   * - figure
     - release 1.1
     - route-7
   * - setup, slow corner
     - +0.213 ns
     - +0.320 ns
   * - hold, fast corner
     - +0.055 ns
     - +0.053 ns
   * - workload power, typical corner
     - 62.52 mW
     - 59.55 mW
   * - static IR drop, VSS and VDD
     - 0.139% and 0.130%
     - 0.127% (1.52 mV) and 0.123%
   * - cells changed by the ECO stage
     - 0
     - 0

Its own checks on the revision B database at 8.333 ns, with the typical
parasitics of its sign-off:

.. code-block:: text

   b floorplan PASS utilization 52.7% (target 52% +- 2.0)
   b sram-offset PASS 22 leads, 0.31 to 0.95 ns
   b timing-func PASS 8.333 ns: slow setup 0.320 hold 0.207 typ setup 1.744 hold 0.113 fast setup 2.530 hold 0.053
   b timing-shift PASS 20.0 ns: slow setup 6.153 hold 0.207 typ setup 7.577 hold 0.113 fast setup 8.364 hold 0.053
   b electrical-margin FAIL ELECTRICAL MARGIN FAIL worst slew 83.3% (u_fft.u_store3.u_macro/B_BIST_MEN, slow), worst cap 137.7% (sg13g2_tiehi_428/L_HI, slow)
   b scan-shift PASS 9 chains, scan flops 5461, in chains 5461
   b idle-power PASS idle over workload, standard cells: 8.2% (limit 15%)

Not run or not finished
-----------------------

The make target's own run of revision B's sign-off, sign-off's layout
checks on the base run alone (``base-drc``), the
hand-off views and their self-test, and the make target's summary were
stopped before they ended,
because the flow had already changed (``runs/placement-5.rst``) and the
session's time was short. No figure here comes from them. ``runs/signoff.csv``
holds both revisions' figures of this run, from the two sign-offs with
``--record``.
