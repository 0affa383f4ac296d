Idle-1: balancing chains as delay cells, on route-11's base run
================================================================

Route-11's revision A draws 1.693 mW of standard-cell power in the idle
window against 10.796 mW in the workload (15.7%, limit 15%). By instance,
90 ``delaybuf`` cells, the tree builder's balancing buffers
(``sg13g2_buf_2``), draw 0.320 mW of it, since most of them sit above the
unit gates or on the always-on tree and toggle in every cycle.

The ECO stage can now replace every run of three or more such cells, each
driving only the next, by the delay cells whose table delays come nearest
the run's own at both corners (``ECO_CHAIN_CELLS``, off by default). The
run's delay is read at the chain's ends from the extracted parasitics. A
revision A stage with the option set (variant ``revi``, by hand in
route-11's clone, from the same base run and with ``ECO_LATE_PORT_NS`` =
0.4, as ``reva``) replaced 13 chains of 85 cells:

.. code-block:: text

   [INFO FLW-0984] ECO: 1 chain cells above late port registers taken out
   [INFO FLW-0985] ECO: 13 balancing chains of 85 cells replaced by delay cells
   written database               added 50, resized 0, moved 0, removed 86: 136 of 47586 (0.286%, limit 2%)

The stage ran with an earlier form of the step, whose choices held at most
three delay cells. The longest chain, 18 cells of 2.486 ns slow and
0.970 ns fast, therefore got three ``sg13g2_dlygate4sd3_1`` cells, 0.5 ns
short at the slow corner by the table. The step now chooses among all sets
of up to four cells, as the sign-off attempt below did. The other twelve chains came within
0.02 to 0.10 ns of their table delays. The stage's own repair then read
+0.305 ns setup and +0.052 ns fast hold at 8.68 ns before routing.

.. list-table:: Idle power (``scripts/idle_power/run.sh``, typical corner, flow extraction)
   :header-rows: 1

   * - database
     - idle (mW)
     - workload (mW)
     - waiting (mW)
     - ratios
   * - route-11 ``reva``
     - 1.693
     - 10.796
     - 1.684
     - 15.7%, 15.6%
   * - ``revi``
     - 1.592
     - 10.676
     - 1.583
     - 14.9%, 14.8%

The chains' 0.10 mW comes off the clock network (0.940 to 0.838 mW in
idle), which takes both ratios under the limit by 0.1 points only. The
variant was not signed off, so its timing, clocks and port skew at
sign-off are not known, and it is not revision A. The always-on register
tree (26 ``sg13g2_buf_4``, 0.316 mW) and the far-sink buffers on it
(0.129 mW) are the next parts of the floor.

Sign-off of the option
----------------------

``make signoff ECO_CHAIN_CELLS=1`` was then started in the same clone from
revision A's stage, with the choice that takes the fewest cells within
0.05 ns of the closest table match (commit ``285d700``). The stage again
replaced 13 chains of 85 cells and read +0.408 ns setup and +0.052 ns fast
hold before routing. Sign-off of revision A failed ``slack`` and
``clocks``, and the run was stopped there:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.8685 ns (at least 0), u_fft.search$_DFF_PN0_/Q to u_power.peak_enable$_DFF_PN1_/D; 260 of 11487 endpoints miss, by 72.8 ns in all
   fail hold/func/fast_1p32V_m40C: -0.30617 ns (at least 0), u_fft.search$_DFF_PN0_/Q to u_power.peak_enable$_DFF_PN1_/D; 280 of 11487 endpoints miss, by 27.55 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 1.2148 ns (at most 0.5), u_replay.req_start[8]$_DFF_P_/CLK at 5.307, mean 4.092; 235 of 309 port registers over

The replay request registers arrived 0.92 ns later than in route-11's
revision A, behind the nine-cell chain that two ``sg13g2_dlygate4sd1_1``
and one ``sg13g2_dlygate4sd3_1`` replaced (1.226 ns slow by the chain's
own arrivals, 1.22 ns by the table). The delay cells take far longer in
place than their table values, and the stage's own timing did not show it
because it reads the source database's parasitics, which have none for
the new clock nets. The option stays off. A working form needs the delay of
each replacement measured on extracted wires, as the SRAM branches' delay
cells are, before the stage repairs timing.
