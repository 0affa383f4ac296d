Jessore-PDET implementation plan
================================

The block is implemented flat as one level, ``jessore_pdet``, in IHP SG13G2 with standard cells of ``sg13g2_stdcell`` and eleven SRAM macros of the PDK. At about 31,000 cells and 11 SRAMs a flat run fits the machines, and a hierarchy would add boundary budgets, abstracts and flat-timing scripts without shortening the critical loop, which is the FFT channel.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - size (um)
     - clock to output, slow corner
   * - replay buffer
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 416.64 x 191.34
     - 6.45 ns
   * - FFT store
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 702.83 x 136.97
     - 5.32 ns
   * - twiddle and chirp table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 5.19 ns
   * - bin history
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.64 x 118.78
     - 5.19 ns

Every write is a full word, so the bit-mask inputs are tied high. The BIST inputs are tied off and ``A_DLY``/``B_DLY`` are tied to 1, as the macros' datasheets require. Read data is registered in the wrapper in the cycle after the read, before any mux, so the flow can keep that register beside the macro.

Timing budgets
--------------

Revision B runs at 8.333 ns, 0.347 ns shorter than revision A. A path that repair leaves at zero slack at 8.68 ns would miss by the whole difference, and every such path would have to be mended within the 2% instance budget of the ECO. The flow therefore constrains revision A at 8.333 ns with the same percentage port budgets, and only the sign-off SDC of revision A uses 8.68 ns.

SRAM read paths
  With 0.25 ns setup uncertainty and a 5% late derate, the 512x32 read leaves 8.333 - 0.25 - 6.45 x 1.05 = 1.31 ns for the wire and the read register's setup at 120 MHz, and 1.66 ns at 115.2 MHz. The read registers must therefore sit within about 100 um of the macro pins. The early SRAM clock described below adds its lead to these paths.

SRAM input hold
  The macros need up to 1.03 ns of hold on their data pins at the slow corner (two-port ``B_DIN``) and 0.85 ns on address pins, and 0.40 ns and 0.34 ns at the fast corner. A register beside the macro, clocked like the macro, gives far less than that. The SRAM clock pins are therefore clocked about 0.8 ns (slow) and 0.4 ns (fast) ahead of the registers that drive and capture them, by a separate branch of the tree, with delay cells only where the offset is not reached. The lead costs the input paths the same 0.8 ns of setup, which the address and data registers can afford because they are loaded straight from a register stage.

FFT butterfly
  A 16x16 multiply is about one period at the slow corner. Each of the four partial products of the complex multiply is split over two stages, followed by the add and subtract stage and the halving and saturation stage. With the store read and the twiddle read, about seven cycles pass from read address to write, and the FFT stalls at each stage boundary until the previous stage's writes have completed.

AGC
  Capture, two squaring stages, sum, compare with the gain-step table, state update and the output register make six edges from the capturing edge to ``agc_gain``. Counted from the cycle in which the sample is on the pins, the new code appears in the seventh cycle, which is the limit. No stage can be added.

Clock-gate enables
  Each enable starts from a flop beside its gate, because the gate near the root sees the clock early and an enable that crossed the die would leave it little time.

Interfaces
----------

Budgets count from the mean clock arrival at the registers, so revision B keeps the same percentages. The RF neighbour, the demodulator, the APB interconnect and the test controller are all digital blocks on the same die, so one set of drivers and loads serves all four. Every data input is driven by ``sg13g2_buf_4``, the buffer that a neighbouring block places behind its own interface register. The two clock pins are driven by ``sg13g2_buf_8``, the strongest buffer within the Liberty fanout limit of 8, as the last stage of the chip's clock tree. Every output drives 10 fF, about one buffer input (3 fF) and 40 um of Metal2 to Metal4 wire at 0.17 fF/um, which is what an abutting neighbour presents. Longer chip-level routes are buffered by the chip. The values are set in the sign-off configuration.

In ``shift`` the scan inputs and outputs get 40% of the 20 ns shift period each way, which leaves 12 ns for the route between a north pin and the end of its chain.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``adc_*``
     - ``clk``
     - 40%
     -
   * - ``agc_*``
     - ``clk``
     -
     - 45%
   * - ``evt_*``, ``rpl_*``
     - ``clk``
     - 50%
     - 50%
   * - ``apb_*``
     - ``apb_pclk``
     - 40%
     - 40%

Floorplan
---------

The outline is computed by ``flow/outline.tcl`` from the synthesized cell area, at 52% utilization (placed standard cells and SRAMs over the core area) and an aspect ratio of 1.6:1. ABC's buffers are removed before the area is measured, because the floorplan step removes them too. The scan flops' extra area is added, and the growth from that netlist to the placed cells (port buffers, ties and repair) was measured at 1.15. The macro places and blockages are computed by ``flow/floorplan.tcl``.

.. list-table:: Outline (run placement-2)
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after synthesis, without ABC buffers
     - 644,353 um2
   * - scan flop increase
     - 83,419 um2
   * - SRAM area
     - 852,412 um2
   * - core
     - 2,292.48 x 1,417.50 um
   * - die
     - 2,328.00 x 1,455.30 um (1.600:1)
   * - placed cells and their area
     - 58,313 cells, 836,783 um2
   * - utilization
     - 52.0%

The main flow runs from west to east. The front end on the west feeds the discriminator, the lanes and the DSSS correlator, and writes the replay buffer. The FFT store sits as a sandwich on the south edge: F0 and F1 on the edge (MX, pins up), F2 and F3 above them (R0, pins down), with a 220 um channel between the rows for the butterfly, the FFT addressing and the port muxes. The table T sits at the west end of that channel. The replay buffer forms a second sandwich on the north edge at the east: R0 and R1 on the edge (R0, pins down), R2 and R3 below them (MX, pins up), with a 160 um channel for the bank registers, the read mux and the replay output, whose ``rpl_*`` pins sit at the channel's east mouth. The bin history H0 and H1 takes the west end of these rows. The middle band between the sandwiches faces only pinless macro edges and holds the dechirper, the scheduler, the event arbiter with ``evt_*`` at its east mouth, and the clock root with every clock gate.

Macros in a row stand 40 um apart with a hard placement blockage between them. Every macro edge has a 40 um soft blockage, so that channel mouths do not fill with logic. No macro is rotated: only R0 and MX are used.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps form the planned grid, with a Metal5 and TopMetal1 ring. The grid as built has no Metal5 straps over the standard cells, because pdngen refuses Metal5 straps that run parallel to the Metal1 rails (PDN-0179), so the rails are joined straight to the TopMetal1 straps. Metal5 straps are used in the macro grid over the SRAMs. Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro grid. The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the chip, whose straps are assumed at a 75.6 um pitch, and their crossings with the TopMetal1 straps are the feed points for the static IR-drop analysis. The drop must stay within 3% on VDD and on VSS. Signals route on Metal2 to Metal5, and nothing routes above Metal5.
