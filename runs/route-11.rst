Route-11: release 2.1 with the three port mends, both revisions signed off
==========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone (``/var/cache/run-23``)
with an empty ``build/`` and the lock beside it, from commit ``3840411``,
whose RTL is release 2.1's freeze. It was stopped and continued four times
in the same clone, each time after a fault in the flow was mended on main
and pulled in, and each time from the first stage that the mend changes:

.. list-table:: Restarts
   :header-rows: 1

   * - stop
     - cause
     - mend, and where the run went on
   * - tree stage
     - ``all_fanout`` is not an OpenROAD command, so the new port-register step stopped
     - ``829a238`` (``get_fanout``, ``get_fanin``); from the tree
   * - detailed routing
     - ``runs/signoff.csv`` still held release 2.0's figures
     - none; from detailed routing with ``SIGNOFF_ARGS=--record``
   * - detailed routing
     - chain 8 ended on ``u_power.u_apb_reset_seen.stage1``, because synthesis named the second stage after the output (``u_apb_reset_seen.q``) and the stitch paired stages by name (``make ci``'s floorplan check failed, and sign-off's ``crossings`` would have)
     - ``8ac90f3`` (second stage found from the first stage's output); from global placement
   * - sign-off of revision B
     - revision A failed only ``clocks``: port skew 0.523 ns against 0.5 (below)
     - ``efb85bc``; from revision A's ECO stage

Every later commit of the run changed only tests, documents or own checks,
so the flow's inputs are those of ``efb85bc`` from global placement on
(the tree stage ran with the port-register procedures inside
``flow/cts_post.tcl``, which ``efb85bc`` moved unchanged to
``flow/procs.tcl``). The summary line reads "make signoff at commit efb85bc
with local changes", the local change being ``runs/signoff.csv`` that the
recording wrote.

Base run
--------

.. list-table:: Base run at the flow period, 8.333 ns
   :header-rows: 1

   * - stage
     - slow setup / hold (ns)
     - fast hold (ns)
     - note
   * - tree, after repair
     - -0.002 / +0.107
     - +0.097
     - 76 port registers got delay cells; 259 hold buffers
   * - global route
     - -0.099 / +0.115
     - +0.016
     - route-10: -0.131 ns
   * - detailed route, before the rounds
     - -0.052 / -0.013
     - -0.069
     -
   * - detailed route, after the rounds
     - +0.187 / +0.086
     - +0.007
     - worst slew 82.1% (``place21928/A``), capacitance 72.0%

.. code-block:: text

   [INFO FLW-0957] 76 port registers more than 0.25 ns ahead of their clock's mean got delay cells
   [INFO FLW-0961] round 1: worst slew 109.5% (place20588/A), capacitance 89.8% of the limit, hold -0.015 ns, setup -0.160 ns
   [INFO FLW-0961] round 2: worst slew 82.1% (place21928/A), capacitance 72.0% of the limit, hold 0.007 ns, setup 0.187 ns

Detailed routing took 8 minutes and the routing stage with its two rounds
25 minutes. The rounds locked 47,307 and 47,561 unchanged cells and changed
229 and 14 (423 and 26 nets routed again). The tree stage's port report
gave +0.370 ns (early) as the largest offset before the delay cells and
-0.400 ns (late, ``u_replay.req_start[8]``) after them.

Port skew
---------

Sign-off of revision A at ``8ac90f3``'s flow passed every check but
``clocks``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.52344 ns (at most 0.5), u_replay.req_start[8]$_DFF_P_/CLK at 4.39, mean 3.867; 6 of 309 port registers over

The replay request registers sit behind ``u_replay.u_gate_request``, ahead
of which the tree builder had put a chain of ten ``delaybuf`` cells
(``delaybuf_0_clk`` to ``delaybuf_9_clk``). The early side, which failed in
route-10, was inside the limit. Revision A's ECO stage now takes out the
chain cell nearest above every port register more than 0.4 ns late
(``ECO_LATE_PORT_NS``). It found 44 registers, all behind ``delaybuf_0_clk``,
and removed that cell. Sign-off then read 0.346 ns at revision A and
0.343 ns at revision B.

ECO stages
----------

.. list-table:: Timing ECO stages
   :header-rows: 1

   * - stage
     - stage's own count (``eco_changes.txt``)
     - sign-off
   * - ``reva``, 8.68 ns
     - 24 added, 1 removed: 25 of 47,586 (0.053%)
     - SIGNOFF PASS, setup +0.378 ns, hold +0.051 ns
   * - ``revb``, 8.333 ns
     - 9 resized: 9 of 47,609 (0.019%)
     - SIGNOFF PASS, setup +0.360 ns, hold +0.051 ns; ``frozen`` 0 changes; ``eco_changed_pct`` 0.029

Sign-off counted 9 resized and 5 moved cells in revision B. A comparison of
both databases' instances shows 9 changed cells, all resized. Five of them
were also moved by the legalization of the resized cells, and sign-off
counts those once as resized and once as moved, so its 14 changes are 9
instances. ``eco_changed_pct`` divides by revision A's count taken from
the database under sign-off (47,598 placed cells less 0 added plus 0
removed), where release 2.0's configuration divided by 61,188.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS jessore_pdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jessore_pdet_b: 30 passed; not applicable: rebuilt, levels, faults, record
   base run: PASS  drc          3 of 3 items passed, 1980 s
   a idle-power FAIL idle over workload, standard cells: 15.7% (limit 15%) waiting over workload, standard cells: 15.6% (limit 15%) IDLE POWER FAIL
   a netlist-benches-routed PASS NETLIST BENCHES PASS: 12 of 12 runs on .../reva/6_final.odb
   a netlist-benches-synthesized PASS NETLIST BENCHES PASS: 12 of 12 runs on build/flow/results/ihp-sg13g2/jessore_pdet/base/1_2_yosys.v
   b idle-power FAIL idle over workload, standard cells: 15.7% (limit 15%) waiting over workload, standard cells: 15.6% (limit 15%) IDLE POWER FAIL
   b netlist-benches-routed PASS NETLIST BENCHES PASS: 12 of 12 runs on .../revb/6_final.odb
   a views check: all 13 views read back in build/views/a (33 s)
   b views check: all 13 views read back in build/views/b (32 s)
   RELEASE CHECKS FAIL

Both sign-offs ran with ``--record`` and wrote ``runs/signoff.csv``, so
``record`` was not compared. Every other own check passed on both
databases (floorplan and utilization 51.0%, SRAM leads, routed timing in
both modes with its self-test, electrical margin, scan shift, the chirp
and port benches on the netlists and their self-tests). The release checks
fail on idle power alone.

The mutant draws caught 29 of 30 and 19 of 20 in revision A's sign-off
(survivors 13 and 104, formerly 14 and 103) and 29 of 30 and 17 of 20 in
revision B's, whose configuration lists the chirp and port benches but not
the power bench, which catches mutants 96 and 107.

Power
-----

.. list-table:: Against release 2.0 (sign-off's power, typical corner, workload)
   :header-rows: 1

   * - figure
     - release 2.0
     - route-11
   * - revision A, ``power_mw``
     - 58.20
     - 10.20 (clock network 3.27, sequential 4.58, combinational 2.21, SRAMs 0.14)
   * - revision B, ``power_mw``
     - 60.61
     - 10.64
   * - idle over workload, standard cells (own check, both states)
     - 7.4% (4.464 of 60.470 mW)
     - 15.7% and 15.6% (1.693 and 1.684 of 10.796 mW)
   * - placed cells, revision A
     - 48,375
     - 47,598
   * - cell area, revision A
     - 804,786 um2
     - 746,586 um2
   * - utilization
     - 52.9%
     - 51.0%

By instance (``make power-table`` on revision A), the idle floor of
1.695 mW is mostly the clock: 90 ``delaybuf`` balancing buffers draw
0.320 mW, the always-on register tree (26 ``sg13g2_buf_4``) 0.316 mW and
227 far-sink buffers 0.129 mW, beside 0.153 mW in the replay request
registers and 0.149 mW in the power unit's enable flops. The workload fell
by 48 mW, so the same floor that gave 7.4% now gives 15.7%. Replacing the
balancing chains with delay cells is the next cut, and was not tried in
this run.

.. image:: route-11.png

Revision A of route-11: the eleven SRAMs (olive), standard cells (grey),
clock buffers (cyan) and a ruler from ``clk`` to the clock root.
