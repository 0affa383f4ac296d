Placement 1: outline from the synthesized area
===============================================

The first run of the real RTL (``LANES`` = 3) through detailed placement
missed the utilization target by ten points. The outline script had taken the
standard-cell area straight from the synthesized netlist, ABC's buffers
included, but the floorplan step removes those buffers before placement
(``REMOVE_ABC_BUFFERS``), and repair puts back only what the wires need.

.. code-block:: text

   1_2_yosys  94496 cells, 1.96E+06 um2 with srams; 49903 of them sg13g2_buf_*
   outline    standard cells, synthesized (um2)    1106648
              core (um)                            2555.52 x 1580.04
   check      placed cells                         58220
              cell area (um2)                      836467
              FAIL  utilization                    41.8% (target 52% +- 2.0)

Fix
---

``flow/outline.tcl`` now runs ``remove_buffers`` before it measures, so the
outline rests on the netlist that is placed. The growth from that netlist and
its scan flops to the placed cells (port buffers, ties, repair) was measured
on this run as 836,467 / (644,686 + 83,419) = 1.149, and ``PLACEMENT_GROWTH``
was set to 1.15. The second run then placed at 52.0%, and its growth came out
at 1.152.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - core (um)
     - 2555.52 x 1580.04
     - 2292.48 x 1417.50
   * - die (um)
     - 2591.04 x 1617.84
     - 2328.00 x 1455.30
   * - placed cells
     - 58,220
     - 58,401
   * - placed cell area (um2)
     - 836,467
     - 838,088
   * - utilization
     - 41.8%
     - 52.0%
   * - WNS at 8.333 ns (ns)
     - -0.618
     - -0.034
   * - TNS (ns)
     - -5.826
     - -0.034
   * - failing endpoints
     - 67
     - 1

The smaller outline also shortened the wires, so the replay buffer's read
path (``u_replay.u_bank1.u_macro/A_DOUT[2]`` to its read register, -0.618 ns
in run 1) passes in run 2. The worst path of run 2 is inside the channel
filter (``u_chan_filter.step[2]`` to ``u_chan_filter.out_q[5]``).

Not checked
-----------

Timing is judged with ideal clocks, placement parasitics, the slow corner
only and before any timing repair. Hold is not judged before the clock tree.
