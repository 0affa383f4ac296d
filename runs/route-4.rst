Route 4: revision A for sign-off
================================

Route 4 rebuilt the whole flow at commit ``5fee630`` with the RTL of commit
``3d7266f`` (the channel filter's sample registered with its tap) and the
flow changes that route 3 called for: port buffers beside their pins, and
extraction after detailed routing in a session of its own, with SRAM
outputs over 48 fF buffered at the pin. It ran with 8 threads in 54
minutes (3,216 s), of which detailed routing took 12 and the repair after
it 16.

.. code-block:: text

   3_3_place_gp [INFO FLW-0970] 254 port buffers moved beside their pins
   4_1_cts      [INFO FLW-0956] 81 registers more than 120 um from their clock driver got a buffer beside them
                [INFO RSZ-0032] Inserted 555 hold buffers.
                after the tree and repair: slow setup wns 0.027, fast hold wns 0.069
   5_1_grt      Total  1966480  465241  23.66%  0 / 0 / 0
                global route: slow setup wns -0.088 tns -0.429, fast hold wns 0.100
   5_2_route    [INFO DRT-0199]   Number of violations = 0.
                detailed route, before repair: slow setup wns 0.164, fast hold wns 0.027
                [INFO RSZ-0034] Found 68 slew violations.
                [INFO RSZ-0036] Found 6 capacitance violations.
                [INFO FLW-0962] round 1: 5 sram outputs buffered beside the pin
                [INFO FLW-0960] round 1: 93 cells added, resized or moved; 229 nets to route again
                [INFO FLW-0961] round 1: 11 slew and capacitance misses on the extracted wires
                [INFO FLW-0960] round 2: 15 cells added, resized or moved; 33 nets to route again
                [INFO FLW-0961] round 2: 0 slew and capacitance misses on the extracted wires
                [INFO ANT-0002] Found 0 net violations.

.. image:: routed.png
   :alt: routed layout of run route-4

Global route had no overflow (Metal2 43.2%, Metal3 48.1%, Metal4 9.9%,
Metal5 14.1%). The first repair round after routing left 11 misses on the
rerouted wires, and the second none.

Sign-off
--------

``signoff run signoff/jessore_pdet.toml --record`` on this database and its
GDS, both modes, three corners (log excerpts below; the whole report is
``build/signoff/jessore_pdet/report.json``):

.. code-block:: text

   PASS  lock / design / size / structure / bench / crossings / placement / equiv
   PASS  antenna / parasitics / electrical (19 of 19) / slack (39 of 39) / corners
   PASS  coverage / grid / constrained / clocks (16 of 16) / exceptions / sdc
   PASS  gatesim (16 of 16) / routing (6 of 6) / power / macros / rtl (7 of 7)
   PASS  ir / lvs (12 of 12) / mutants / drc (3 of 3, 862 KLayout rules) / goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=3.5868e+06 core_area_um2=3.4444e+06 cell_area_um2=9.3593e+05
            power_mw=60.211 period_ns=8.68 setup_slack_ns=0.1569 hold_slack_ns=0.025036
   SIGNOFF PASS jessore_pdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures, sign-off unless named otherwise:

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 4
   * - setup slack, slow, func, 8.68 ns (ns)
     - 0.204
     - 0.157
   * - hold slack, worst corner (ns)
     - 0.024
     - 0.025 (fast)
   * - setup WNS slow, func, 8.333 ns, flow's extraction (ns)
     - 0.192
     - 0.151
   * - setup WNS slow, func, 8.68 ns, flow's extraction (ns)
     - 0.365
     - 0.403
   * - setup WNS slow, shift, 20 ns, flow's extraction (ns)
     - 6.025
     - 6.063
   * - hold WNS fast, flow's extraction (ns)
     - 0.017
     - 0.023
   * - slew / capacitance misses, slow (pins)
     - 78 / 1
     - 0 / 0
   * - clock pins over 150 ps, typical
     - 1
     - 0
   * - registers without a proved partner in the RTL
     - 461
     - 0 (3 of 19,841 points rest on random cycles)
   * - DRC markers
     - 1 (NW.b1)
     - 0
   * - power, workload, typical (mW)
     - 60.89
     - 60.21
   * - static IR drop, VDD / VSS
     - 0.14% / 0.14%
     - 0.12% / 0.18%
   * - routed cells / cell area (um2) / utilization
     - 61,495 / 938,067 / 55.1%
     - 61,188 / 935,931 / 51.9%
   * - die (um)
     - 2,328.96 x 1,455.30
     - 2,396.16 x 1,496.88
   * - SRAM clock lead, slow / fast (ns)
     - 0.63 to 0.95 / 0.29 to 0.41
     - 0.68 to 0.96 / 0.30 to 0.42
   * - scan chains
     - 707 to 708 on clk, 87 on apb_pclk
     - 710 to 711 on clk, 87 on apb_pclk, 5,774 scan flops
   * - idle over workload power, standard cells
     - 7.2% (route 1)
     - 7.2% (4.511 mW against 62.629 mW)

The project's own checks on this database (``make own-checks`` with
sign-off's typical-corner parasitics for idle power):

.. code-block:: text

   ok    utilization                        51.9% (target 52% +- 2.0)
   ok    die aspect ratio                   1.601 for 2396.16 x 1496.88 um (target 1.6 +- 0.02)
   sram clock offset: every lead inside the window
   SCAN SHIFT PASS
   scan shift selftest: the check failed on chain 4 alone, as it must
   idle over workload, standard cells: 7.2% (limit 15%)
   IDLE POWER PASS

Worst paths
-----------

From sign-off's ``slack`` check, the worst register path of each mode and
corner (port paths are given where they are the worst):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - 0.157, ``u_dechirp.point_phase[0][5]`` to ``u_dechirp.im_save[50]``
     - 0.123, ``u_agc.part_resume`` to ``u_power.fe_resume`` (scan input)
   * - func, typical
     - 1.796, ``rpl_ready`` to ``u_replay.read_bank[0]``
     - 0.072, the same path
   * - func, fast
     - 2.673, ``rpl_ready`` to ``u_replay.read_bank[1]``
     - 0.025, ``u_replay.index[5]`` to ``u_replay.window_hold[1]`` (scan input)
   * - shift, slow (20 ns)
     - 5.835, ``rpl_ready`` to ``u_replay.read_bank[0]``
     - 0.123, as in func
   * - shift, typical
     - 7.456, as above
     - 0.072, as in func
   * - shift, fast
     - 8.333, as above
     - 0.025, as in func

Output paths: setup 1.875 ns at the slow corner (``u_replay.rpl_data[5]`` to
``rpl_data[5]``), hold 0.129 ns at the fast corner (``rpl_valid``).
Clock-pin slew at the typical corner peaks at 83.4 ps
(``u_peak.evt_peak[9]``), and port-register skew on ``clk`` is 0.158 ns at
the slow corner. Static drop is 1.48 mV on VDD and 2.11 mV on VSS, both at
``clkbuf_4_4_0_clk_peak`` near (1002, 1078) um.
