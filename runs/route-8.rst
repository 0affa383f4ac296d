Route-8: ties merged by position, buffer bar in the repair rounds
=================================================================

Run route-8 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``5f03292`` (RTL of ``1210c99``; ties merged by position after
global placement, ``flow/ties.tcl``; ``sg13g2_buf_1`` and ``sg13g2_buf_2``
barred from ``repair_design`` in the repair rounds and ECO stages) with an
empty ``build/``, started at 05:24:43 UTC at 8 threads. Revision A ended
SIGNOFF PASS; revision B's ECO stage stopped with an error, and once that
was mended (commit ``f948c94``) revision B ended SIGNOFF FAIL on setup by
0.020 ns. The figures below are read from that run's logs and reports,
which are not kept; the machine that held them was replaced before they
were copied here in full.

.. image:: route-8.png

Flow
----

Synthesis to global routing took 30 minutes, with no overflow
(``Total 1692408 418454 24.73% 0 / 0 / 0``). Ties merged by position:
``sg13g2_tiehi: 4041 merged into 981``, ``sg13g2_tielo: 1300 into 226``,
246 port buffers moved. Detailed routing with two repair rounds ran from
05:54 to 07:21, and the base run reached GDS at 07:25. Before the rounds
the routed design read -0.062 ns at 8.333 ns.

.. list-table:: Repair rounds after detailed routing
   :header-rows: 1

   * - round
     - nets over 85% buffered, SRAM outputs buffered
     - cells added, resized or moved; nets routed again
     - worst slew (pin)
     - capacitance
     - hold, setup at 8.333 ns
   * - 1
     - 72, 11
     - 378; 765
     - 165.0% (``_83987_/A1``)
     - 75.1%
     - +0.014, -0.018 ns
   * - 2
     - 5, 1
     - 33; 65
     - 83.1% (``u_fft.u_store2.u_macro/B_DIN[5]``)
     - 74.7%
     - +0.014, -0.031 ns

The rounds stopped after round 2, with every pin under 85% of its slew and
capacitance limits. No SRAM data input was over its limit after a round:
the pattern of release 1.1 and route-7, where ``repair_design`` split a
long net with a ``sg13g2_buf_1`` that then drove 330 to 470 um to an SRAM
data pin, did not recur with the weakest buffers barred. The 165.0% of
round 1 was on the net of the port buffer for ``rpl_req_count[4]``, which
round 1 had upsized from ``sg13g2_buf_1`` to ``sg13g2_buf_4`` and moved by
24 um, about 430 um from a multiplexer; round 2 buffered it. Why the
resized buffer read 165% was not established, since the database between
the rounds is not kept. (Correction from the release 2.0 run, which kept
those databases: round 1 moved the buffer by 21 um without resizing it, and
the rerouted net went 400 um round an SRAM row; the upsizing was round
2's. See ``runs/release-2.0.rst``, Why round 1 leaves a pin over its
limit.)

Revision A
----------

The ``reva`` stage added 6 hold buffers (6 of 48,380 instances, 0.01%) and
ended at +0.316 ns at 8.68 ns in its own view.
``SIGNOFF PASS``, 29 checks passed (``record`` renewed), from 07:43 to
about 08:50 UTC, DRC 4,046 s with 0 markers. Sign-off's layout checks on
the base run's own database passed (``drc``, 3 of 3).

.. list-table:: Revision A at 8.68 ns
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - routed cells
     - 47,706
     - 48,375
   * - cell area, utilization
     - 797,438 um2, 52.7%
     - 804,786 um2, 52.9%
   * - setup, hold (slow, fast)
     - +0.493, +0.055 ns
     - +0.317, +0.054 ns
   * - workload power
     - 57.18 mW
     - 58.20 mW
   * - IR drop
     - 0.122%
     - 0.120% (1.439 mV)
   * - wire, vias
     -
     - 3,042,038 um, 333,832
   * - line and branch coverage
     -
     - 99.4%, 99.0%
   * - mutants caught
     -
     - 96.7% and 85.0% (survivors 30, 99, 102, 109)
   * - clock skew, latency
     -
     - 0.531 ns, 2.386 ns

Own checks of revision A (``scripts/own_checks.sh a``): all passed.
Floorplan 52.9%; SRAM clock lead 0.31 to 0.88 ns; routed timing slow
+0.317 ns setup, +0.178 ns hold, typical +1.863 and +0.100 ns, fast +2.649
and +0.054 ns, equal to sign-off's; ``shift`` and the self-tests passed;
slew and capacitance margin 83.1% (``u_fft.u_store2.u_macro/B_DIN[5]``) and
74.7% (``u_replay.u_bank0.u_macro/A_DOUT[15]``), under 90%; 9 scan chains
with 5,461 flops. Revision A's views read back (all 13 views). The idle
ratio of this run was not read before the machine was replaced.

Revision B
----------

The ``revb`` stage of commit ``5f03292`` stopped in setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_62249_/Y' and net '_23104_'

Rebuffering builds its trees from the global routes in the database, and
the net's guides no longer reached a pin that the repair rounds had moved.
Commit ``f948c94`` repairs setup in the ECO stages by resizing, pin swaps
and buffer removal alone (``-skip_buffering``); ``reva`` was not affected,
having no setup to repair. Rebuilt with that script, ``revb`` changed one
cell (``added 0, resized 1, moved 0, removed 0: 1 (0.00%)``) and swapped 13
pin pairs, and the resizer's own view after repair read +0.155 ns at
8.333 ns before routing.

Revision B's sign-off: ``SIGNOFF FAIL``, 29 passed, failed ``slack``:
setup -0.0197 ns at 8.333 ns, hold +0.055 ns, 60.61 mW,
``eco_changed_pct`` 0.0016. The own routed-timing check read the same
-0.020 ns (typical +1.690, fast +2.475 ns, hold +0.055 ns). The resizer
times a net that it changed from global-route estimates, which miss
detailed routing's detours, so its +0.155 ns was 0.175 ns optimistic; ECO 1
(``runs/eco-1.rst``) showed the same bias, +0.079 ns in the ECO's view
against +0.023 ns at sign-off.

Commit ``7c82085`` therefore repeats the ECO in up to three rounds, each
ending on routed wires extracted in a session of their own, until the
slow corner reads at least ``ECO_SETUP_TARGET`` (0.03 ns) and hold is met,
with 0.1 ns more setup margin each round, and counts the 2% budget over all
rounds. Route-8's setup margin at 8.333 ns is smaller than route-7's
(-0.031 ns after the rounds against +0.320 ns), with the worst endpoint at
``u_mixer.sum[8]``; the base run times at 8.333 ns, and what in the new
flow took the margin was not established.
