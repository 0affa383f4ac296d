Route-10: release 2.1's first run to sign-off
=============================================

``make signoff NUM_CORES=8`` ran on commit ``e004b14`` (RTL frozen at
``3cd2fb0``) in a fresh clone with an empty ``build/`` and the lock beside
it, from 01:44 UTC. The base run and revision A were built; the run was
still in revision B's stages and sign-offs when this record was written,
and it ended with the session, so no summary exists. Sign-off of revision A
failed on three causes, each found in the flow and fixed after the run
(commits named below); none of the fixes has been through a run yet.

Base run
--------

.. list-table:: Base run at the flow period, 8.333 ns
   :header-rows: 1

   * - stage
     - slow setup / hold (ns)
     - fast hold (ns)
     - note
   * - tree
     - +0.062 / +0.112
     - +0.087
     - SRAM leads 0.75 to 1.00 ns slow and 0.30 to 0.40 ns fast; 91 balancing buffers
   * - global route
     - -0.131 / +0.088
     - +0.002
     - release 2.0: -0.419 ns; SRAM leads 0.71 to 0.98 and 0.26 to 0.43 ns after the tuning
   * - detailed route, after the rounds
     - +0.015 / +0.059
     - +0.004
     - worst slew 83.1% (``u_replay.u_bank2.u_macro/A_ADDR[8]``), capacitance 74.6%

Detailed routing took 18 minutes and the whole routing stage 74 minutes.
The rounds ran with the unchanged cells locked: round 1 locked 47,448
cells and changed 180 (339 nets routed again), round 2 locked 47,642 and
changed 16 (37 nets).

.. code-block:: text

   [INFO FLW-0961] round 1: worst slew 142.9% (_71079_/B), capacitance 76.8% of the limit, hold -0.000 ns, setup 0.015 ns
   [INFO FLW-0961] round 2: worst slew 83.1% (u_replay.u_bank2.u_macro/A_ADDR[8]), capacitance 74.6% of the limit, hold 0.004 ns, setup 0.015 ns

Round 1 still left one input over its limit (``_71079_/B``), which round 2
buffered; why that net was over after round 1 was not examined. The
revision A stage added 30 cells (0.06%) and read +0.343 ns setup and
+0.051 ns fast hold at 8.68 ns before routing.

Repeater chains
---------------

``make repeater-chains`` on the global-route database (flow parasitics,
8.333 ns) took 655 paths within 5% of the worst (-0.131 ns) to 343
endpoints. The mixer's chains are gone: its longest run of repeaters on
those paths is one ``place*`` buffer of 0.418 ns, against 24 cells and
3.123 ns on release 2.0's global-route database. The check still fails:

.. code-block:: text

   REPEATER CHAINS FAIL longest 1.780 ns (7 cells, place21977 .. place21967) to u_freq_disc.x[25]$_DFFE_PP_/D, 221 of 655 paths over 1.000 ns

All 221 runs are placement's buffers (``place*``) on nets whose loads lie
far apart or are many: the register file's ``lane_cfg`` to the lanes (108
paths), ``rpl_ready`` to the 32 bits of ``rpl_data`` and the spill
registers (48), ``u_cmul.product_im`` to the dechirper's load data (24),
``u_peak.window_sf`` (12) and the discriminator's ``step`` select (17).
These are buffer trees under the fanout limit of 8 and repeaters on long
nets, not repair chains on a short path, and they were not examined one by
one. The check has not been run on a routed database of release 2.1.

Sign-off of revision A
----------------------

Sign-off's timing passed (``slack`` 39 of 39 items at 8.68 ns, every
corner and mode), as did ``bench``, ``coverage``, ``mutants``, ``grid``,
``placement``, ``antenna``, ``macros``, ``routing``, ``corners``, ``lvs``,
``sdc``, ``constrained`` and ``exceptions``. Three causes failed the rest.

* The repair rounds named a buffer and a net alike: ``insert_buffer``
  appends a number to the names it is given, so ``slew_1_2`` and
  ``slew_1_25`` both gave ``slew_1_2525737``. Sign-off's netlist reader
  stopped on it (``rtl``, ``structure``, ``crossings``, ``equiv``,
  ``power``, ``ir`` and ``gatesim`` ended in ERROR), and Verilator refused
  the netlist of the idle-power check. ``parasitics`` found 88 nets of the
  rounds' buffers (``slew_*``, ``sram_out_*``) without parasitics, likely
  the same cause, which was not checked. The buffers and their nets now
  get the stems ``_buffer`` and ``_net`` (``flow/margin.tcl``,
  ``flow/route_post.tcl``).
* ``electrical`` found the nine ``scan_out`` ports driven by their gates
  with no port buffer. Since the chains are stitched after global placement
  (run placement-6), the port buffers are already in when ``scan_out`` is
  still tied, so it had none. ``flow/scan_stitch.tcl`` now puts a buffer
  between the gate and the pin, which ``flow/port_buffers.tcl`` moves
  beside it.
* ``clocks`` failed on the port skew: 0.589 ns against at most 0.5 ns,
  21 of 308 port registers over. The chains now end in the front end
  (``u_chan_filter.partial[109]`` drives a ``scan_out`` gate), and the
  front end's registers arrive 0.5 to 0.6 ns before the mean of all
  registers (3.777 ns at the slow corner): ``u_agc.agc_gain`` at 3.27 ns,
  the filter's and mixer's registers at 2.9 to 3.3 ns. This is not fixed.

Power of revision A
-------------------

The idle-power check could not build the routed netlist, so a private copy
of ``scripts/idle_power/run.sh`` renamed the instances that share a net's
name before the build (not committed). Power is read with the flow's own
extraction of revision A, typical corner, 8.68 ns:

.. code-block:: text

                                          idle   workload    waiting
   standard cells (mW)                   1.678     10.688      1.675
     sequential                          0.382      4.908      0.382
     combinational                       0.346      2.459      0.343
     clock network                       0.950      3.321      0.950
   idle over workload, standard cells: 15.7% (limit 15%)
   waiting over workload, standard cells: 15.7% (limit 15%)
   IDLE POWER FAIL

.. list-table:: Idle power by part, revision A, flow extraction (mW)
   :header-rows: 1

   * - part
     - cells
     - idle
   * - clock trunk
     - 134
     - 0.895
   * - logic (leakage)
     - 166,837
     - 0.346
   * - always-clocked registers
     - 51
     - 0.258
   * - gated branches
     - 7,425
     - 0.113
   * - ``apb_pclk`` branch
     - 29
     - 0.046
   * - root clock gates
     - 12
     - 0.021

Against release 2.0's revision A (60.47 mW of standard cells in the same
check, with sign-off's SPEF) the workload is 82% lower, far past the goal
of 30%, but the idle ratio rose from 11.8% at the tree stage (1.125 mW of
9.512 mW) to 15.7% once routed: the trunk's idle power grew from 0.53 to
0.90 mW with its routed wires. Of the trunk, the tree of the 51
always-clocked registers, which lie across the die, draws 0.335 mW, the
balancing chains of 64 ``sg13g2_buf_2`` 0.330 mW and the buffers beside far
registers 0.095 mW. The gated branches' 0.113 mW in idle is the input pins
of the replay request registers, whose data pins the testbench drives while
``rpl_req_valid`` is low. The limit needs about 0.25 mW less idle power at
this workload. The balancing chains are the next cut: a few delay cells at
the root of the always-clocked tree, in place of the chains, would keep
the balance for a fraction of their power.

What the run did not reach
--------------------------

Revision B, its sign-off, the base run's layout checks, the own checks and
the views were still running or not started when the session ended. Sign-off
of revision A had not finished ``drc``.

``runs/route-10.png`` is revision A of this run (``flow/picture_routed.tcl``).
