Route 3: registers kept, outline for 52% routed, repair after routing
=====================================================================

Route 3 rebuilt the whole flow at commit ``07a8878`` after the sign-off of
route 2. It carried four changes, each aimed at one of that sign-off's
failures:

* ``rtl``: the dechirper's two quadrant stages became named registers, and
  synthesis keeps every flip-flop (``flow/synth_keep.tcl``), so that no two
  equal registers are merged. ``signoff run --only rtl`` on this synthesized
  netlist passed in 105 s (3 of 19,817 compare points rest on random
  cycles), where route 2's failed 461 registers.
* utilization: the outline allows for the growth from placement to routing
  (``ROUTE_GROWTH`` = 1.12).
* ``clocks``: a register more than 120 um from its clock driver gets a
  buffer beside it (91 registers).
* ``electrical``: slew, capacitance and timing repaired on extracted
  parasitics after detailed routing (``flow/route_post.tcl``).

.. code-block:: text

   4_1_cts   [INFO FLW-0955] 91 registers more than 120 um from their clock driver got a buffer beside them
             [WARNING RSZ-0062] Unable to repair all setup violations.
   5_1_grt   slow  setup wns  -0.918 tns   -27.949   hold wns   0.208
   5_2_route [INFO DRT-0199]   Number of violations = 0.
             detailed route, before repair: slow setup wns 0.040, fast hold wns 0.017
             [INFO RSZ-0034] Found 86 slew violations.
             [INFO RSZ-0036] Found 12 capacitance violations.
             [INFO RSZ-0039] Resized 61 instances.
             [INFO RSZ-0038] Inserted 20 buffers in 58 nets.
             [INFO FLW-0960] 115 cells added, resized or moved; 314 nets to route again

Diagnosis
---------

Setup after the tree stopped at -0.239 ns (8.333 ns, placement parasitics)
on ``u_chan_filter.out_i[3]``, and global route read -0.918 ns. The path
runs from the step counter through the I/Q sample select (0.8 ns with its
fan-out), the 14x10 multiply and the 27-bit add, 8.5 ns in all at the slow
corner. Commit ``3d7266f`` registers the sample a cycle early, as the tap
already was.

Extracted after detailed routing, setup was met after all (+0.041 ns at
8.333 ns, +0.388 ns at 8.68 ns), and sign-off's ``slack`` passed at every
corner in both modes. ``clocks`` passed: the far-sink buffers removed the
177 ps clock pin.

Two faults of the flow showed in the sign-off of this database
(``signoff run --only slack,clocks,electrical,drc,placement,routing,antenna``):

* ``routing``: 9,717 markers, nearly all Min_Area on Metal2 to Metal4. The
  post-route repair had extracted the wires inside the flow, which rewrites
  every net's wire and drops the router's minimum-area patches: on route
  2's database the DEF held 96,116 patch rectangles before
  ``extract_parasitics`` and none after. Sign-off's own note says the same.
  Commit ``6c15268`` extracts a copy in a session of its own
  (``flow/extract.tcl``).
* ``electrical``: 8 slew misses at the slow corner (worst ``rpl_data[9]``,
  1.449 ns) and 3 capacitance misses on SRAM outputs (worst
  ``u_replay.u_bank0`` ``A_DOUT[4]``, 72.18 fF against 64 fF). The slew
  misses sit on port nets: the flow buffers every port before global
  placement, and the placer slid 235 of the 304 port buffers more than
  60 um from their pin, the replay and event outputs' 1,000 to 1,500 um.
  Commit ``6c15268`` moves each port buffer beside its pin
  (``flow/port_buffers.tcl``). The capacitance misses are on nets that an
  SRAM pin drives, which the resizer does not repair: commit ``5fee630``
  buffers such outputs beside the pin when they load more than 48 fF.

.. list-table:: Route 3 against route 2
   :header-rows: 1

   * - figure
     - route 2
     - route 3
   * - scan flops
     - 5,747
     - 5,760
   * - setup WNS slow, func, 8.333 ns, after the tree (ns)
     - 0.039
     - -0.239
   * - setup WNS slow, func, 8.333 ns, global route (ns)
     - -0.315
     - -0.918
   * - setup WNS slow, func, 8.333 ns, routed, flow's extraction (ns)
     - 0.192
     - 0.041
   * - setup WNS slow, func, 8.68 ns, routed, flow's extraction (ns)
     - 0.365
     - 0.388
   * - hold WNS fast, routed, flow's extraction (ns)
     - 0.017
     - -0.005 (sign-off: met)
   * - sign-off slew misses, slow (pins)
     - 78
     - 8
   * - sign-off capacitance misses, slow (pins)
     - 1
     - 3
   * - sign-off clock pins over 150 ps, typical
     - 1
     - 0
   * - sign-off routing markers
     - 0
     - 9,717
   * - routed cells / cell area (um2) / utilization
     - 61,495 / 938,067 / 55.1%
     - 61,396 / 941,554 / 52.1%
   * - die (um)
     - 2,328.96 x 1,455.30
     - 2,395.20 x 1,496.88
