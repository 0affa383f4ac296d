CTS-2: release 2.1's RTL at the tree stage
==========================================

The RTL of release 2.1 with unit gates, front-end leaf gates and the idle
floor's gates (commit ``d9396fb``, before the mixer's operand registers)
was taken through the flow to the tree stage at 4 threads, with the tree
buffers of ``runs/power-1.rst`` (``sg13g2_buf_8`` as root buffer) and the
floorplan of that commit. ``make idle-power`` then ran on ``4_cts.odb``
with placement parasitics, and ``make power-table`` on its windows.

.. code-block:: text

   after the tree and repair, clk 8.333000 ns
   slow  setup wns   0.100 tns     0.000   hold wns   0.161 tns     0.000
   fast  setup wns   2.341 tns     0.000   hold wns   0.095 tns     0.000

                                          idle   workload    waiting
   standard cells (mW)                   1.905     10.468      1.901
   idle over workload, standard cells: 18.2% (limit 15%)
   waiting over workload, standard cells: 18.2% (limit 15%)
   IDLE POWER FAIL

The workload fell to 10.5 mW, against 57.1 mW for release 2.0's RTL at the
same stage (run placement-4), and the waiting state now costs no more than
idle, since the replay gate closes while a stream waits. The ratio failed.

.. list-table:: Idle power by part, root buffer ``sg13g2_buf_8`` (mW)
   :header-rows: 1

   * - part
     - cells
     - idle
   * - clock trunk
     - 154
     - 1.207
   * - always-clocked registers
     - 51
     - 0.258
   * - logic (leakage)
     - 38,843
     - 0.228
   * - gated branches
     - 7,342
     - 0.112
   * - ``apb_pclk`` branch
     - 29
     - 0.079
   * - root clock gates
     - 12
     - 0.021

Of the trunk's 1.207 mW, 0.799 mW came from 80 ``delaybuf_*`` cells. The
tree builder treats each clock gate as a sink with the insertion delay of
its tree and balances the always-clocked registers and the small trees
against the large ones with chains of its root buffer (``CTS-0036 inserted
92 delay buffers`` on ``clk``). The longest chain, 22 buffers, runs from
``clk`` to the tree of the always-clocked registers. These chains toggle in
idle. With ``-delay_buffer_derate 0`` the tree stage's hold repair had put
in more than 870 buffers before the run was stopped, so the balancing
stays.

The tree stage was run again on the same placed database with
``sg13g2_buf_2`` and ``sg13g2_buf_4`` as root buffer, 3 threads each, and
each tree database was read with the windows of the run above.

.. list-table:: Root buffer of the tree, tree stage of the 2.1 RTL
   :header-rows: 1

   * - root buffer
     - delay buffers on ``clk``
     - workload (mW)
     - idle (mW)
     - ratio
     - setup / hold, slow (ns)
     - SRAM lead, slow and fast (ns)
   * - ``sg13g2_buf_8``
     - 92
     - 10.62
     - 1.91
     - 18.0%
     - +0.100 / +0.161
     - 0.77 to 0.99, 0.30 to 0.40
   * - ``sg13g2_buf_4``
     - 68
     - 9.97
     - 1.42
     - 14.2%
     - +0.046 / +0.105
     - 0.72 to 0.94, 0.30 to 0.38
   * - ``sg13g2_buf_2``
     - 90
     - 9.88
     - 1.31
     - 13.3%
     - +0.121 / +0.103
     - 0.82 to 0.95, 0.31 to 0.39

The sums here are those of the power table, SRAMs included, so the first
ratio reads 18.0% where the idle-power check reads 18.2% for standard cells
alone. The second and third rows read windows that were dumped on the first
database; their clock nets below the gates carry the names of their gates,
so each takes its gate's activity, and the run that follows measures them
on their own netlist. ``sg13g2_buf_2`` is taken as root buffer, and the
buffer that ``flow/cts_post.tcl`` puts beside a register far from its clock
driver becomes ``sg13g2_buf_2`` too (0.18 mW in idle as ``sg13g2_buf_4``).
At 13.3% the ratio is under the limit but close to it, and the routed
database has to show it: in release 2.0 the ratio rose from 6.5% at the
tree stage to 7.4% once routed.

Global route and the SRAM lead
------------------------------

Release 2.0's RTL with the buffer list of ``runs/power-1.rst`` was also run
on through global route at 6 threads (stopped in detailed routing). After
the global-route stage's repair, ``u_fft.u_store2`` led its registers by
0.973 ns (slow) and 0.393 ns (fast), inside both windows. The stage's
tuning still put a ``sg13g2_dlygate4sd1_1`` ahead of its leaf, whose table
gives 0.28 and 0.12 ns, and the lead became 0.634 and 0.214 ns, below the
fast window (0.25 ns). The global-route tuning now leaves a branch alone
that is inside both windows (``flow/procs.tcl``); the tree stage still
centres every branch.
