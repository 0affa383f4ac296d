Route 5: the Metal5 core grid
=============================

Route 5 rebuilt the whole flow with the flow of commit ``c203d88`` (RTL of
``3d7266f``), whose core grid adds Metal5 straps over rails of their own
net (``doc/implementation.rst``, Power grid). Synthesis of the frozen RTL
measured exactly the frozen outline (``outline.txt``: die, measured
2396.16 x 1496.88 um). It ran with 8 threads in 55 minutes (3,283 s), of
which detailed routing with its repair took 39.

The grid was judged on the floorplan before the run. Straps laid exactly
over their rails but joined only to TopMetal1 left the rails under them
without a connection:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (17.7600, 1254.7400) - (2378.4000, 1274.0800) on Metal1 for nets: VSS, VDD
   ... 49 channels, one for each strap pair
   [ERROR PDN-0179] Unable to repair all channels.

With ``add_pdn_connect -layers {Metal1 Metal5}`` the grid builds, but the
stack fills the whole overlap, and Metal2 to Metal4 shapes of 2,393 um run
along 25 rails of each net:

.. code-block:: text

   Metal1 2393.46x0.44 25     (via shapes of VDD, by bottom layer and size)
   Metal2 2393.46x0.29 25
   Metal3 2393.46x0.29 25
   Metal4 2393.46x0.44 25

No signal could cross those rails. With ``-max_columns 2`` pdngen leaves one
stack of 0.70 um in the middle of each overlap, and ``flow/pdn_post.tcl``
copies it every 37.8 um:

.. code-block:: text

   2_4_floorplan_pdn [INFO FLW-0973] added 4410 Metal1 to Metal5 stacks on 97 rails under core Metal5 straps
   3_3_place_gp      [INFO FLW-0970] 254 port buffers moved beside their pins
   4_1_cts           [INFO FLW-0956] 84 registers more than 120 um from their clock driver got a buffer beside them
                     [INFO RSZ-0032] Inserted 589 hold buffers.
                     after the tree and repair: slow setup wns 0.009, fast hold wns 0.093
   5_1_grt           Metal5  656562  102909  15.67%  0 / 0 / 0
                     Total  1911788  466758  24.41%  0 / 0 / 0
                     global route: slow setup wns -0.107 tns -2.310, fast hold wns 0.100
   5_2_route         [INFO DRT-0199]   Number of violations = 0.
                     detailed route, before repair: slow setup wns 0.104, fast hold wns 0.010
                     [INFO FLW-0962] round 1: 15 sram outputs buffered beside the pin
                     [INFO FLW-0960] round 1: 120 cells added, resized or moved; 285 nets to route again
                     [INFO FLW-0961] round 1: 2 slew and capacitance misses on the extracted wires
                     [INFO FLW-0960] round 2: 14 cells added, resized or moved; 26 nets to route again
                     [INFO FLW-0961] round 2: 0 slew and capacitance misses on the extracted wires
                     [INFO ANT-0002] Found 0 net violations.
                     detailed route, after repair: slow setup wns 0.099, fast hold wns 0.010

.. list-table:: Global route against run route-4
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - Metal5 resource (tracks)
     - 716,351
     - 656,562
   * - Metal5 used
     - 14.05%
     - 15.67%
   * - overflow
     - 0
     - 0
   * - slow setup at 8.333 ns, global-route parasitics
     - -0.088 ns (TNS -0.429)
     - -0.107 ns (TNS -2.310)
   * - routed slow setup at 8.333 ns, flow's extraction
     - +0.151 ns
     - +0.099 ns

The straps took 8.3% of the Metal5 resource, as planned, and cost no
overflow. Setup on global-route parasitics was 19 ps worse, and 52 ps
worse after routing, within what the placement of a changed grid moves.

.. image:: route-5-placement.png
   :alt: placed database of run route-5

Sign-off of the base run
------------------------

``signoff run signoff/jessore_pdet.toml`` on the base run's database, at
revision A's 8.68 ns, passed every check up to then but one:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 142 s
         fail setup/func/slow_1p08V_125C: -0.000782 ns (at least 0), rpl_ready to u_replay.rpl_data[20]$_DFFE_PP_/D;
         1 of 12072 endpoints miss, by 0.000782 ns in all

``rpl_ready`` drives the load enable of the replay output stage, a long net
whose delay grows with the 12% of extra capacitance that sign-off gives the
slow corner. The flow saw the same path with margin on its nominal
extraction. Revision A now takes the timing ECO of revision B as a stage of
its own at 8.68 ns (variant ``reva``, ``make reva``):

.. code-block:: text

   source database, extracted, before the ECO, clk 8.680000 ns
   slow  setup wns   0.029 tns     0.000   hold wns   0.155 tns     0.000
   fast  setup wns   2.629 tns     0.000   hold wns   0.008 tns     0.000
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   added 8, resized 1, moved 0, removed 0: 9 (0.01%, limit 2%)

The DRC of that run, stopped once the other decks were read, found one
rule broken at every rail stack of the grid, and nothing else in the
decks that had finished:

.. code-block:: text

   extra5.lyrdb  4410 items  'M3.d'  Min. Metal3 area (µm²) = 0.144
   polygon: (1190.05,1330.46;1190.05,1330.66;1190.75,1330.66;1190.75,1330.46)

The two-cut Metal1 to Metal5 stack that pdngen builds on a 0.44 um rail has
a Metal3 pad of 0.70 x 0.20 um (0.14 um2). The ECO stage now enlarges every
such pad to 0.21 um in height on the routed database
(``flow/grid_patch.tcl``, 4,507 pads), which leaves the base run's
placement and routing as they are. A three-cut stack (``-max_columns 3``,
pad 1.11 x 0.20 um) would also meet the rule, at the cost of one more Metal2
and Metal4 track at each stack, but changes the base run and was not routed.

Figures of record
-----------------

After the ECO stages with the Metal3 pads, ``runs/signoff.csv`` was renewed
for both revisions with sign-off's figure checks alone (``--only
lock,design,size,structure,bench,placement,parasitics,corners,slack,routing,power,constrained,exceptions,goals
--record``, with ``frozen`` for revision B). DRC, LVS, equivalence and the
rest run in the release run.

.. code-block:: text

   jessore_pdet    cell_area_um2=9.3712e+05 wire_length_um=3.3894e+06 power_mw=60.034 period_ns=8.68
                   setup_slack_ns=0.11653 hold_slack_ns=0.054581
   jessore_pdet_b  cell_area_um2=9.3713e+05 wire_length_um=3.3894e+06 power_mw=62.509 period_ns=8.333
                   setup_slack_ns=0.13287 hold_slack_ns=0.0544 eco_changed_pct=0.0032686
   PASS  frozen       5 of 5 items passed (revision B against revision A)

The revision B ECO on revision A's database resized 2 cells and added none
(0.003% of the instances).

``signoff run signoff/jessore_pdet.toml --only drc`` on revision A with the
enlarged pads:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2400 s
