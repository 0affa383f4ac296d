Clock tree 1: gate root, early SRAM branch
==========================================

The tree is built from the placed database of placement 2, with the 12
clock gates, their enable flops and inverters moved to the clock root at
the die's centre line in the middle band (x 1089 to 1239 um, y 692 to
711 um) before detailed placement (``flow/clock_root.tcl``). The tree
builder takes ``clk`` from its west pin, splits it into a tree for the
gates and one for the always-clocked registers, and builds one tree below
each gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 210 sinks.
   [INFO CTS-0010]  Clock net "clk_fft" has 878 sinks.
   ...
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.

The SRAM clock pins are taken off their gated nets before the tree is
built (``flow/cts_pre.tcl``) and get a branch of their own after it
(``flow/cts_post.tcl``).

Tree builder crash
------------------

The first run stopped with signal 11 in ``forkRegisterClockNetwork``. The
tree builder names the register half of ``clk`` as ``clk_regs``, which is
already the name of the register file's gated clock, so the new net could
not be created. The gated net is now renamed ``clk_regs_gated`` before the
tree is built.

SRAM lead
---------

In the second run each gate drove one ``sg13g2_buf_16`` and, over an
unbuffered net, one ``sg13g2_buf_8`` beside each SRAM. The long net made
the branch mostly wire delay, which hardly changes between corners, while
the registers sit below eight to ten buffers. F1 and F3, the farthest from
the root, led their registers by 0.47 ns at the slow corner and by only
0.07 ns at the fast one.

The branch is now a repeated line of ``sg13g2_buf_16`` (at most 400 um
apart) from the gate to the leaf buffer of each SRAM. That was still short
of the fast-corner window, so every register tree (the always-clocked one
and each gate's) was made later by two ``sg13g2_dlygate4sd1_1``, which
keeps the registers balanced with each other. Each SRAM then gets the delay
cells, ahead of its leaf buffer, that bring its slow and fast leads nearest
the middle of the window. All 22 leads are inside the window of
``scripts/sram_clock_offset.tcl`` (0.60 to 1.00 ns slow, 0.25 to 0.55 ns
fast).

Constraints
-----------

Two faults of the constraints showed once clocks were propagated, and both
were mended in ``constraints/jessore_pdet.sdc``:

* In the merged flow mode ``scan_en`` fed every scan enable and, through
  the chain-output gates and the apb half, ``scan_out[8]`` under the
  one-period crossing bound. The worst slack was -8.63 ns and TNS
  -3126 ns over 5478 endpoints. Neither sign-off mode times these paths,
  since both hold ``scan_en`` and ``test_mode`` constant. In the flow mode
  they now get two core periods, and their paths to the chain outputs and
  into the apb half are not timed.
* ``rst_n`` had its input delay against the registers' mean arrival, but
  its bound ignores the capturing clock's latency. The reset paths lost the
  whole insertion delay (2.9 ns) and missed by 2.23 ns. Its input delay is
  now set against the ideal clock edge.

Repair
------

Setup repair left a chain of 30 ``rebuffer`` cells (3 ns) on a side path of
the channel filter, which then failed by 0.41 ns. Chained rebuffer cells are
now removed after setup repair, and setup is repaired again without new
buffers. The enable flops at the root drive long nets (slew up to 2.37 ns
against the 1.0 ns limit), so ``repair_design`` runs before timing repair.

.. code-block:: text

   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0038] Inserted 49 buffers in 49 nets.
   [INFO FLW-0955] removing 58 chained rebuffer cells
   [INFO RSZ-0032] Inserted 426 hold buffers.

Results
-------

The runs above were made on the netlist synthesized before the table and
history request flops took the reset synchronously. The final run is a
fresh synthesis, floorplan and placement of that RTL with the same
scripts. Slack is at 8.333 ns in the flow mode, with placement parasitics
and both corners loaded in one session.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - final run
   * - setup WNS slow (ns)
     - -8.629
     - 0.010
   * - setup TNS slow (ns)
     - -3126.1
     - 0.000
   * - setup WNS fast (ns)
     - -6.903
     - 2.286
   * - hold WNS slow / fast (ns)
     - 0.196 / 0.059
     - 0.138 / 0.057
   * - SRAM lead slow (ns)
     - 0.47 to 0.86
     - 0.72 to 0.97
   * - SRAM lead fast (ns)
     - 0.07 to 0.42
     - 0.29 to 0.42
   * - register insertion delay slow (ns)
     - 2.35 to 2.49
     - 2.64 to 2.74
   * - register skew in a unit, slow (ns)
     - not measured
     - 0.20 to 0.33

The worst paths of each corner are in ``4_cts_timing.txt`` of the flow's
reports, and the leads in ``4_sram_offset.txt``.

Not checked
-----------

The tree, its leads and the repair rest on placement parasitics. The two
delay cells at every register tree add about 0.4 ns of insertion delay,
which the port budgets follow, since they count from the mean arrival.
