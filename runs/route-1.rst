Route 1: global and detailed routing
===================================

Global route
------------

The placer ends every run with a routability estimate above 1 and gives up
on its target:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.0983

The estimate counts the SRAMs as fully used routing (they show as solid
blocks in its map), and the logic itself is moderate: the densest spots are
the clock root in the middle band and the FFT channel, with no region near
the SRAMs' level. Two global routes of the placed database settled it
before any change. With every track available, the router needed six extra
iterations and then had no overflow, at 21% of Metal2, 31% of Metal3, but
only 1% of Metal4 and 3% of Metal5. The wires crowd the two lowest layers,
where the detailed router has to reach the pins. With 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 held back, the route also closed
without overflow, and Metal4 and Metal5 took 10% and 15%. These adjustments
are set in ``PRE_GLOBAL_ROUTE_TCL``, so the placer does not read them. No
soft blockage or density change was needed, since the 40 um keep-outs at the
channel mouths already hold logic back.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          223451         99371           44.47%             0 /  0 /  0
   Metal3          390200        199766           51.20%             0 /  0 /  0
   Metal4          551306         63055           11.44%             0 /  0 /  0
   Metal5          661663        105123           15.89%             0 /  0 /  0
   Total          1826620        467315           25.58%             0 /  0 /  0

Clock detours
-------------

On global-route parasitics the FFT register tree came out about 0.5 ns
later than the other units, because its wires from the root to the FFT
channel run round the F2 and F3 row. Scan paths from the dechirper into the
FFT then missed hold by up to 0.30 ns at the fast corner, and the FFT SRAMs
led their registers by up to 1.21 ns at the slow corner. The stage's own
repair now runs on global-route parasitics, and the SRAM branches are tuned
once more afterwards (``flow/global_route_post.tcl``). Delay cells edited
into the database outside the resizer leave the parasitics estimator
refusing further repair (``EST-0104 inconsistent parasitics state``), so the
branches are tuned after the repair, with the estimator on placement
parasitics while they are edited.

Antennas are repaired after global route with a 30% ratio margin:

.. code-block:: text

   [INFO GRT-0012] Found 172 antenna violations.
   [INFO GRT-0015] Inserted 104 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

.. list-table:: Global route, 8.333 ns, flow mode, global-route parasitics
   :header-rows: 1

   * - figure
     - before repair
     - after repair and tuning
   * - setup WNS slow (ns)
     - -0.769
     - -0.311
   * - setup TNS slow (ns)
     - -185.4
     - -1.096
   * - hold WNS slow / fast (ns)
     - -0.118 / -0.296
     - 0.152 / 0.003
   * - overflow
     - 0
     - 0
   * - antenna violations
     - 172
     - 0

The "before" column is the run on the netlist synthesized before the last
RTL change, without repair at this stage. Setup on global-route parasitics
reads pessimistic here, so detailed routing was started at -0.311 ns.

Detailed route
--------------

The router converged in seven iterations. Antenna checking after it still
found 16 nets over the ratio, despite the margin at global route, so two
more rounds of diodes and rerouting followed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11361.
   [INFO DRT-0199]   Number of violations = 1976.
   [INFO DRT-0199]   Number of violations = 1487.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 16 antenna violations.
   [INFO GRT-0015] Inserted 27 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.
   Total number of vias = 384024.

Detailed routing took 26 minutes on 8 threads, and 61,053 cells (plus
131,294 fill cells) were placed at the end, at 54.8% utilization.
