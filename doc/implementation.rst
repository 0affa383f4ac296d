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
  A 16x16 multiply is about one period at the slow corner. The complex multiply runs in the shared unit ``u_cmul``, an operand register followed by a radix-4 Booth carry-save stage, and the FFT adds the sum and carry words with its rounding term in the next stage. The add and subtract stage and the halving and saturation stage follow. With the store read and the twiddle read, about seven cycles pass from read address to write, and the FFT stalls at each stage boundary until the previous stage's writes have completed.

Shared multiplier
  The dechirper and the FFT present their operand three edges after their table grant, together with the table word, so the one table grant a cycle gives each owner its own multiplier cycle. The product returns two edges later with its owner. A dechirped point reaches ``load_data`` six edges after its table grant. The unit runs on the dechirper's clock, whose gate is also open while the FFT is busy.

Channel filter
  One 14x10 multiply and the 27-bit add into the head of the ring take one cycle, once for each of I and Q at every step. Both the tap and the sample of the next step are registered a cycle early, so that the path starts at registers and not at the step counter. With the sample chosen through the counter, the path took 8.5 ns at the slow corner after the tree (run route-3, 0.9 ns short at 8.333 ns on global-route parasitics); with the sample registered, the selection and its fan-out (0.8 ns) leave it.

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

The outline, the SRAM places and orientations and the pins are those of release 2.0, so that chip integration keeps its abstract while the RTL changes. ``scripts/floorplan_tables.tcl`` writes them from release 2.0's revision A (``make floorplan-tables FLOORPLAN_SOURCE_DB=...``) into three committed tables: ``flow/floorplan.csv`` (die, core, SRAMs, rows), ``flow/pins.csv`` (every signal pin with its edge, layer, corner and size) and ``flow/grid.csv`` (the supply shapes of ``VDD`` and ``VSS`` by layer and kind, counted, with their length and extent). ``flow/outline.tcl`` takes the die and core from the first table. ``flow/floorplan.tcl`` places each SRAM at its row of that table and stops if the design holds an SRAM that the table does not place or the table names one that the design does not hold. Rows, blockages and the grid are built from these as before, so they come out as release 2.0's, and the floorplan check compares them with the tables.

``flow/outline.tcl`` still measures the synthesized cell area, without ABC's buffers, because the floorplan step removes them too. It adds the scan flops' extra area, then the growth from that netlist to the placed cells (port buffers, ties and repair, ``PLACEMENT_GROWTH`` = 1.09, run placement-3; 1.15 in release 1.1, run placement-2) and from the placed to the routed cells (clock tree, hold and slew repair, ``ROUTE_GROWTH`` = 1.12, run route-2: 835,000 to 938,067 um2). Its report gives the routed utilization to expect on the fixed core and the outline that 52% at an aspect ratio of 1.6:1 would ask for, and it warns when that differs from the table's. Utilization counts standard cells and SRAMs over the core area, without fill or taps. Since the outline no longer follows the netlist, the utilization band of 52% +- 2 (50 to 54%) bounds a change of the RTL: ``make check-floorplan`` judges a placed database by its utilization projected with ``ROUTE_GROWTH``, and ``make check-floorplan-routed`` the routed database by its own.

Tie cells are shared by nearby pins after global placement (``flow/ties.tcl``): the pins of each tie kind are binned on a 40 um grid by position, and up to eight pins of a bin, the fanout limit, share one tie at their centre. The floorplan step's stock repair gives every tied pin a cell of its own, which in release 1.1 left 5,656 tie cells for the reset pins of about 4,000 flip-flops without a reset and the SRAMs' BIST, mask and delay pins. Release 2.0 places 1,207 (run placement-5). Grouping in name order at the floorplan step, before any pin had a position, gave tie nets up to 1.6 mm long in run route-7, one of them 413 fF.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - run placement-2
     - run route-4 (release 1.1)
     - run placement-4 (release 2.0)
   * - standard-cell area after synthesis, without ABC buffers
     - 644,353 um2
     - 645,818 um2
     - 557,968 um2
   * - scan flop increase
     - 83,419 um2
     - 83,898 um2
     - 79,355 um2
   * - growth allowed for
     - 1.15 (to placement)
     - 1.288 (1.15 x 1.12, to routing)
     - 1.221 (1.09 x 1.12, to routing)
   * - SRAM area
     - 852,412 um2
     - 852,412 um2
     - 852,412 um2
   * - core
     - 2,292.48 x 1,417.50 um
     - 2,360.64 x 1,459.08 um
     - 2,252.16 x 1,391.04 um
   * - die
     - 2,328.00 x 1,455.30 um (1.600:1)
     - 2,396.16 x 1,496.88 um (1.601:1)
     - 2,287.68 x 1,428.84 um (1.601:1)
   * - placed cells and their area
     - 58,313 cells, 836,783 um2 (52.0%)
     - 57,792 cells, 833,457 um2 (48.9%)
     - 44,038 cells, 692,972 um2 (49.3%)
   * - routed cells and their area
     - 61,495 cells, 938,067 um2 (55.1%, run route-2)
     - 61,188 cells, 935,931 um2 (51.9%)
     - not yet routed

The main flow runs from west to east. The front end on the west feeds the discriminator, the lanes and the DSSS correlator, and writes the replay buffer. The FFT store sits as a sandwich on the south edge: F0 and F1 on the edge (MX, pins up), F2 and F3 above them (R0, pins down), with a 220 um channel between the rows for the butterfly, the FFT addressing and the port muxes. The table T sits at the west end of that channel. The replay buffer forms a second sandwich on the north edge at the east: R0 and R1 on the edge (R0, pins down), R2 and R3 below them (MX, pins up), with a 160 um channel for the bank registers, the read mux and the replay output, whose ``rpl_*`` pins sit at the channel's east mouth. The bin history H0 and H1 takes the west end of these rows. The middle band between the sandwiches faces only pinless macro edges and holds the dechirper, the scheduler, the event arbiter with ``evt_*`` at its east mouth, and the clock root with every clock gate.

Macros in a row stand 40 um apart with a hard placement blockage between them, and the rows are cut across those gaps and for one row height above and below every macro. A macro edge off the row grid would otherwise leave a row's n-well closer to the macro's own than NW.b1 allows (1.8 um). Every macro edge has a 40 um soft blockage, so that channel mouths do not fill with logic. No macro is rotated: only R0 and MX are used.

Pins are placed by ``flow/pins.tcl``, which runs before the pin placer (``PRE_IO_PLACEMENT_TCL``). It puts every signal pin at the corner, layer and size that ``flow/pins.csv`` gives and fixes it there, so that the pin placer has no pin left to move. It stops if a pin of the design has no row in the table or a row names no signal pin of the design. The table holds release 2.0's 284 pins, 33 on the west edge, 103 on the north edge and 148 on the east edge, in release 2.0's order, which is not release 1.1's (design-review finding A2). The floorplan check compares every pin's edge, layer, corner and size with the table and fails on any pin that differs. Its self-test (``make check-floorplan-selftest``) gives it copies of the placed database with ``rst_n`` one slot (0.84 um) higher, with ``rst_n`` on Metal2, and with ``u_fft.u_store2`` 0.48 um to the east, and requires each to be rejected for its reason (``tests/cases/floorplan_moved``).

Power grid
----------

The grid over the standard cells has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, with a Metal5 and TopMetal1 ring. The TopMetal1 straps are 2.2 um wide at a 75.6 um pitch, and each rail that no Metal5 strap covers joins each TopMetal1 strap of its net through a stacked via. Metal5 runs in the same direction as the rails, so each Metal5 strap lies exactly over a rail of its own net: a VSS and a VDD strap of 1.0 um on neighbouring rails, repeated every eight rows (30.24 um). Metal5 straps join TopMetal1 at every crossing of the same net. Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro grid at a 16 um pitch, so that at least two straps of each net lie over the 39 um of periphery supply next to the pin edge. The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the chip, whose straps are assumed at a 75.6 um pitch, and their crossings with the TopMetal1 straps are the feed points for the static IR-drop analysis. The drop must stay within 3% on VDD and on VSS. Signals route on Metal2 to Metal5, and nothing routes above Metal5.

A rail under a Metal5 strap is joined to it by Metal1 to Metal5 stacks at a 37.8 um pitch, placed midway between the TopMetal1 straps and on the Metal2 track grid (``flow/pdn_post.tcl``). A rail then has two stacks for every one of a rail that meets TopMetal1 directly. The grid generator gives one such stack in the middle of each overlap (``add_pdn_connect -max_columns 2``), and the script copies it. The stack's own Metal3 pad is 0.70 x 0.20 um, below the 0.144 um2 minimum area (M3.d), so the same script draws a Metal3 rectangle of 0.70 x 0.21 um over the pad of every stack, pdngen's own and the copies. It stays centred on the rail's track and keeps the 0.21 um spacing to a wire on the next Metal3 track. The pads are in place from the floorplan step on, so the router sees them and the base run's database is legal without any later patch. Joined over the whole overlap, as rails on two layers are joined where only one cut layer lies between them, the stack would carry Metal2 to Metal4 along the full rail and no signal could cross it.

The strap width follows from the tracks it takes. A Metal5 wire on the track next to a strap of 1.0 um still keeps the 0.24 um spacing, so the strap blocks three of the nine tracks of a row, no more than a strap of minimum width. The rail current sets no bound here: the sustained workload draws about 50 mA, about 0.26 mA a rail, against 0.44 mA that a Metal1 rail carries and 2 mA that a 1.0 um Metal5 strap carries. One pair every eight rows takes 8.3% of the Metal5 tracks over the cells, where global routing used 14.1% of them in run route-4.

.. list-table:: Metal5 core grid attempts
   :header-rows: 1

   * - attempt
     - grid
     - result
   * - 1
     - free Metal5 straps over the cells
     - ``PDN-0178`` remaining channels: the rails near a strap lose their stacks to TopMetal1
   * - 2
     - a 1.2 um strap pair every 20 rows
     - ``PDN-0179`` unable to repair all channels
   * - 3a
     - straps exactly over rails of their own net, joined to TopMetal1 only
     - ``PDN-0178`` on the 49 rail pairs under the straps, ``PDN-0179``
   * - 3b
     - as 3a, Metal1 joined to Metal5 over the whole overlap
     - builds, but Metal2 to Metal4 shapes of 2,393 um run along 25 rails of each net
   * - 3
     - as 3a, one stack an overlap, copied every 37.8 um
     - builds, 4,410 stacks on 97 rails, no ``PDN`` warning

Clock tree
----------

``clk`` enters on the west edge, and the tree builder runs it as a buffered trunk to the clock root at the die's centre line in the middle band. Before detailed placement the twelve clock gates are moved there in two rows of six, each with its enable flop and the inverter between them (``flow/clock_root.tcl``). The tree builder then makes one tree for the gates, one for the always-clocked registers and one below each gate. IHP's Liberty fanout limit of 8 holds on clock nets too, so leaves are clustered in groups of at most 8, with buffers at most 100 um apart.

The SRAM clock pins are taken off their gated nets while the tree is built and get a branch of their own afterwards (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). At each gate a ``sg13g2_buf_16`` starts one line to each SRAM of the unit, repeated at most every 400 um, which ends in a ``sg13g2_buf_8`` beside the SRAM's clock pins. The branch has none of the tree's clustering levels, so the SRAMs are clocked ahead of the registers. Every register tree (the always-clocked one and each gate's) starts with two ``sg13g2_dlygate4sd1_1``, which give the lead its fast-corner part and keep the registers balanced with each other. Each SRAM then gets the delay cells ahead of its leaf buffer that bring its slow and fast leads nearest the middle of the window. The branches are tuned once after the tree and again on global-route parasitics, because routed clock wires detour round the SRAM rows.

The tree builder now and then hangs a register straight on an upper-level net whose wire runs round an SRAM row (``u_fft.bin_last`` had 177 ps of clock slew at the typical corner in run route-2, against 150 ps). After the tree, every register whose clock pin lies more than 120 um from its driver gets a ``sg13g2_buf_2`` beside it (``sg13g2_buf_4`` before release 2.1), so that the long wire ends in a buffer input.

.. list-table:: SRAM clock lead over the registers that drive and capture the SRAM
   :header-rows: 1

   * - corner
     - window
     - derived from
   * - slow
     - 0.60 to 1.00 ns
     - ``B_DIN`` hold 1.03 ns, less a register's clock-to-output of about 0.4 ns
   * - fast
     - 0.25 to 0.55 ns
     - ``B_DIN`` hold 0.40 ns, less a register's clock-to-output of about 0.15 ns

The upper bounds limit the setup lost by the SRAM input paths. ``make sram-offset`` reports the lead of every SRAM at both corners, with the insertion delay and skew of its registers and of its unit, and fails when a lead is outside its window.

Synthesis
---------

The flow's Yosys script maps the RTL flat, with the area script of ABC. Every flip-flop cell carries the ``keep`` attribute from the moment the RTL is read (``flow/synth_keep.tcl``), so synthesis merges no two registers that hold equal values, such as the lanes' interval bits, duplicated valid stages and the sign bits of saturated sums. Each register of the RTL then has a flip-flop of its own name in the netlist, and the comparison with the RTL proves every next state without a list of merged registers. Flip-flops are still enable-folded, and those with a constant value are still removed. With the merged registers kept, the scan flops rose from 5,747 (run route-2) to 5,760 (run route-3).

ABC's area script stays for release 2.0. On the release 2.0 RTL the speed script (``ABC_AREA`` = 0) mapped 4% fewer cells for 6% more area, and placed gave more cells (44,483 against 44,038), more area and 66 endpoints up to 0.721 ns short in the channel filter, where the area script misses only the port paths that the tree closes. Yosys's Booth mapping (``-booth``) saved 157 cells (0.4%), within the spread between runs, on the few small multipliers left outside ``u_cmul`` (run placement-4).

Size by unit
~~~~~~~~~~~~

``make unit-size`` runs the flow's own synthesis again with the hierarchy kept (variant ``units``, same mapping and ABC script) and counts every unit's cells, cell area and flip-flops through its submodules (``scripts/unit_size/unit_size.py``). ABC's buffers are counted apart, since the floorplan step removes them, and the SRAM wrappers' read registers count with the unit that holds the wrapper. A second pass reads Yosys's coarse netlist of the same RTL and gives each unit's register bits, register-array bits, multipliers, adders and mux bits (``scripts/unit_size/rtl_ops.py``), which name the cause of a large unit. With the hierarchy kept, synthesis gives 47,525 cells without buffers, against 44,733 for the flat netlist that the flow places, so the table gives each unit's share rather than its placed count.

.. list-table:: Cells by unit, release 1.1 RTL (commit ``8962be1``), hierarchy kept, typical-corner areas
   :header-rows: 1

   * - unit
     - estimate
     - cells
     - ratio
     - flip-flops
     - cell area (um2)
     - cause of the excess
   * - ``u_fft``
     - 5,000
     - 10,215
     - 2.04
     - 880
     - 132,675
     - twelve 16 x 6 partial products of the twiddle multiply (1,152 multiplier bits, 2,161 XOR cells) with 256 pipeline flip-flops, and 862 register bits in all
   * - ``u_dechirp``
     - 2,000
     - 8,340
     - 4.17
     - 547
     - 100,034
     - its own complex multiply, two Booth carry-save products of 16 x 16 bits (1,373 XOR cells, 1,486 mux bits of row selects) with 132 flip-flops of sum and carry, the four decimated words (128 bits) and 44 adders of the scheduler and loader (557 bits, 32-bit sample indices)
   * - ``u_event``
     - 1,000
     - 3,372
     - 3.37
     - 671
     - 57,676
     - the record FIFO, eight 64-bit entries in flip-flops (512 bits), with the 64-bit head and spare registers and a 64-bit read mux of eight (280 mux cells)
   * - ``u_peak``
     - 1,500
     - 3,708
     - 2.47
     - 461
     - 52,005
     - 461 register bits, of which 66 are the two history banks' read registers, one multiply (136 bits) and 13 adders (186 bits)
   * - ``u_replay``
     - 1,500
     - 3,011
     - 2.01
     - 581
     - 49,628
     - 581 flip-flops, of which 132 are the four banks' read registers and 194 bits the spill registers, and 16 adders of 32-bit sample indices
   * - ``u_regs``, ``u_apb``
     - 2,000
     - 3,019
     - 1.51
     - 581
     - 48,654
     - the register map's 579 register bits and the 32-bit read mux (875 mux bits)
   * - ``u_freq_disc``
     - 1,500
     - 2,212
     - 1.47
     - 158
     - 25,885
     -
   * - ``g_lane[0..2].u_lane``
     - 1,900 each
     - 1,851 each
     - 0.97
     - 331 each
     - 30,424 each
     -
   * - ``u_chan_filter``
     - 3,000
     - 2,599
     - 0.87
     - 341
     - 37,540
     -
   * - ``u_mixer``
     - 2,000
     - 2,270
     - 1.14
     - 118
     - 25,715
     -
   * - ``u_agc``
     - 2,000
     - 1,748
     - 0.87
     - 199
     - 23,654
     -
   * - ``u_dsss``
     - 2,200
     - 1,326
     - 0.60
     - 254
     - 21,700
     -
   * - ``u_power``
     - 300
     - 145
     - 0.48
     - 38
     - 3,007
     -
   * - total
     - 29,700
     - 47,525
     - 1.60
     - 5,822
     - 669,500
     -

The placed netlist of release 1.1 has 13,105 cells more than the flat synthesized one (44,733 to 57,838). Of these, 5,665 are tie cells (4,356 ``sg13g2_tiehi`` and 1,309 ``sg13g2_tielo``), because the floorplan step gives every tied pin a tie cell of its own: the reset pins of about 4,000 flip-flops without a reset and the SRAMs' BIST, mask and delay pins. The rest are buffers: 278 at the ports and 5,876 from ``repair_design`` in placement, which found 687 nets over the fanout limit of 8, 868 over their slew limit and 82 over their capacitance limit. Scan enable alone reaches 5,774 flip-flops.

Release 2.0 changes every unit above 1.5 times its estimate, or gives the reason for none. Each change is measured with ``make unit-size`` and passes the locked testbench and the chirp bench unchanged (run placement-4). The count moves by about 25 cells between runs of the same RTL.

.. list-table:: Units above 1.5 times their estimate, release 1.1 and release 2.0 (cells, hierarchy kept)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 2.0
     - change, or reason for none
   * - ``u_fft``, ``u_dechirp``, ``u_cmul``
     - 18,555
     - 12,750
     - One complex multiplier, ``u_cmul``, serves both (Timing budgets, Shared multiplier). The FFT loses its twelve partial products and their pipeline, the dechirper its Booth products.
   * - ``u_event``
     - 3,372
     - 3,178
     - The FIFO and the output stage store the 61 bits that a record can set (bits 63, 62 and 59 are 0 in every record), and bits 55 to 40 come only from the chirp source. Ten records of 61 bits with their write enables and the read mux of eight remain, about 2,000 cells, which the fixed depth and format need without an SRAM.
   * - ``u_peak``
     - 3,708
     - 3,676
     - The noise floor is selected from the window sum by the SF instead of registered, since both hold from the decision until the next window's first bin, and the strongest bin is found with two comparators instead of three. The record registers stay, because a record can wait longer than a window, and the 17 x 8 multiply cannot be made serial without changing the latency at the pins.
   * - ``u_replay``
     - 3,011
     - 2,927
     - The two-entry request queue becomes one entry beside the pin registers, which load only while ``rpl_req_ready`` is high. The output stage, the write word kept across a reset and the setup registers are needed by the specification or by timing.
   * - ``u_regs``, ``u_apb``
     - 3,019
     - 3,039
     - None. The register map's registers, their write enables and the read mux remain. A decode on fewer address bits measured 3 cells more, and the table and unit address copies are needed while a table request waits across an APB reset.
   * - ``u_freq_disc``
     - 2,212
     - 2,212
     - None, at 1.47 times its estimate. Its multiply is already bit-serial, and a smaller loop would make the discriminator slower at the pins.

With the hierarchy kept the units total 41,417 cells, against 47,525 in release 1.1 and 29,700 in the estimates. Flat, synthesis gives 37,186 cells without ABC's buffers (44,722 in release 1.1), and placement 44,771 with 1,207 tie cells (run placement-5).

Timing repair
-------------

Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival. The small gated trees of the front end came out 0.5 to 0.6 ns early in run route-10, so before the constraints are read again each port register more than 0.25 ns ahead of the mean gets one or two delay cells in front of its clock pin, chosen to bring it nearest the mean at both corners (``4_port_registers.txt``). A late register cannot be mended there, and is only reported. In run route-11 the replay request registers arrived 0.52 ns late behind a chain of ``delaybuf`` cells ahead of their gate, so revision A's ECO stage takes out the chain cell nearest above every port register more than 0.4 ns after the mean (``ECO_LATE_PORT_NS``). Revision B keeps revision A's tree. After the tree the constraints are read again with propagated clocks, because the port budgets count from the registers' mean clock arrival. Repair then runs at both corners: ``repair_design`` first, since the enable flops at the root drive long nets, then setup, then hold with a margin of 0.1 ns. Slew and capacitance are repaired with a 20% margin, because sign-off extracts the slow corner with 12% more capacitance than the flow estimates, and the SRAMs' data and enable pins allow only 0.595 ns of slew at the slow corner (0.476 ns typical). Setup repair can leave long chains of ``rebuffer`` cells on a side path, which are removed before setup is repaired once more without new buffers. After global routing the stage's own repair runs again on global-route parasitics.

Global routing's estimate misses the detours that detailed routing takes round the SRAM rows: in run route-2, 78 pins came out over the 1.0 ns slew limit at the slow corner (up to 1.5 ns, on port buffers 150 to 250 um from their pins and on flops that drive SRAM pins across a row) and one SRAM output over its 64 fF, although repair at global route had met both with 20% to spare. After detailed routing, ``flow/route_post.tcl`` therefore repairs against the routed wires, timed as sign-off times them. The wires are extracted once with the platform's rules (the same rules and via resistances that sign-off uses), and the slow and fast corners read that SPEF with its capacitance unit at 1.12 and 0.88 (``flow/extract.tcl``). The constraints are then read again, so that the port budgets count from the clock arrivals on the extracted tree. Until run route-5 the flow read the nominal SPEF at both corners with the constraints read before it, and its last slack was 0.25 ns above sign-off's at the slow corner.

Each round repairs slew and capacitance with a 25% margin, then setup and hold. ``repair_design`` finds a long routed net over its margin but does not buffer it, since it estimates the wire of a net it would rebuffer without a route (``EST-0027``). In route-5 a ``sg13g2_nand2_2`` drove 0.20 pF over 480 um to two loads and reached 0.996 ns of slew at sign-off's slow corner. Every signal net that still has an input above 85% of its slew limit (1.0 ns, or 0.595 ns on an SRAM pin) therefore gets a ``sg13g2_buf_8`` beside its driver for all of its loads, and an SRAM output that loads more than 48 fF gets a ``sg13g2_buf_4`` beside its pin. The new and resized cells are legalized, the wires of every net whose pins changed or moved are taken off and routed again with antenna repair, and the wires are extracted again. Rounds repeat, up to three, while a pin is above 85% of a slew or capacitance limit or hold is missed. Since release 2.0 the nets measured over 85% are buffered before ``repair_design`` runs, because ``repair_design`` splits a long routed net from estimates with ``sg13g2_buf_1`` cells. In release 1.1 round 1 put two of them on the net of ``u_fft.u_store3.u_macro/B_DIN[15]``, whose driver stood 441 um from the pin, and the last drove 196 um to the pin, which read 142.6% of its limit once rerouted. Round 2 then gave that net a ``sg13g2_buf_8``. The net of ``B_DIN[6]`` was split the same way, read 132.2% after round 2 and got its ``sg13g2_buf_8`` in round 3. Buffering the nets over 85% first did not end it: in run route-7 the rounds left ``u_replay.u_bank0.u_macro/A_DIN[10]`` at 188.0%, ``u_fft.u_store1.u_macro/B_DIN[30]`` at 114.8% and ``u_fft.u_store3.u_macro/B_DIN[0]`` at 126.8% after rounds 1, 2 and 3, and the ECO stage of revision A buffered the last. Each of these nets had been under 85% before round 1, and round 1's ``repair_design`` split it with a ``sg13g2_buf_1`` that then drove 330 to 470 um to the pin. ``repair_design`` in the rounds and the ECO stages therefore runs with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred. In run route-8 no SRAM data input was over its limit after either round (the worst input 83.1% after round 2, ``u_fft.u_store2.u_macro/B_DIN[5]``); round 1 left one port-buffer net at 165.0%, which round 2 buffered (``runs/route-8.rst``). Round 1 had not repaired that net: the legalisation after its repair moved the unchanged port buffer of ``rpl_req_count[4]`` by 21 um, so the net was routed again, and the incremental global route took it 400 um to the west, through a gap in the replay buffer's inner SRAM row (256 fF of wire against 72 fF before), as the databases between the rounds of the release 2.0 run show. In a probe of round 1 on that database with every unchanged cell locked during the legalisation, as the ECO stages do, the net kept its wire, round 1 moved 196 cells instead of 378 and routed 433 nets again instead of 765, and its worst pin read 98.6% instead of 165.0%. The rounds therefore lock every cell that repair left with its master and place while ``detailed_placement`` legalizes the new and resized ones, and set them back to placed after it (``flow/route_post.tcl``, as in the ECO stages). Round 1 of that script, run alone on the same database at 3 threads (the flow runs at 8), repeated the probe's figures (48,139 cells locked, 196 cells added, resized or moved, 433 nets routed again, the worst pin ``place24509/A`` at 98.6%, capacitance at 77.5% of its limit, setup -0.028 ns and hold +0.013 ns against -0.018 ns and +0.014 ns unlocked), and the port buffer ``input5431`` kept its place, with 0.517 ns of slew at ``_83987_/A1``. Why ``place24509/A`` reads 98.6% was not examined, and a second round is still needed there. No whole run of the flow with the lock has been made, so its effect on the base run, on later rounds and on both revisions is not known (``runs/release-2.0.rst``, Why round 1 leaves a pin over its limit). The rule for the hand-off is 90% at every corner (``scripts/electrical_margin``), which leaves room for the ECO stages' own rerouting.

In run route-6 the routed base run read -0.167 ns at 8.333 ns before repair, timed as sign-off times it, where route-5 had read +0.104 ns on the nominal extraction. Three rounds (221, 30 and 3 cells added, resized or moved) left setup at +0.214 ns, hold at +9 ps and the worst input at 82.0% of its slew limit (``u_replay.u_bank3.u_macro/A_MEN``). The rounds cost 46 minutes of the 94 that detailed routing took, since each reroute runs the router's passes over the whole block. On revision A's database the flow's routed timing and sign-off's agree within 1 ps at every corner in both modes (``runs/route-6.rst``). Release 1.1 rebuilt the same database; its rounds name their worst input, which after rounds 1 and 2 was a data input of the FFT store ``u_fft.u_store3`` (``B_DIN[15]`` at 142.6% and ``B_DIN[6]`` at 132.2% of its slew limit), and the flow's routed timing agrees with sign-off's within 1 ps on both revisions of the release (``runs/release-1.1.rst``).

Routing
-------

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve, which moves long wires up to Metal4 and Metal5 and leaves the detailed router room at the pins. These adjustments are set for global routing only, because the placer would read them as congestion. Antennas are repaired after global routing with a 30% ratio margin. That repair, and sign-off's ``antenna`` check, read ``check_antennas``, which sees neither the wires nor the gates inside an SRAM: its abstract has no inner metal, and the gate behind an input pin already carries up to 41% of the limit in the SRAM's own wire. An output is no better known, since the SRAM's driver may join the net only on a higher metal. The global-route stage therefore places an ``sg13g2_antennanp`` beside every SRAM input pin, one row beyond the rows cut round the SRAM, and beside every input pin that an SRAM output drives, and legalizes them with the SRAM branches' delay cells (``place_antenna_diodes`` in ``flow/procs.tcl``): 2,670 diodes. Each diode names its pin in the property ``antenna_pin``, and each repair round after detailed routing adds diodes for the pins that its new cells bring (an SRAM output buffer, for one). ``5_grt_diodes.txt`` and ``5_route_diodes.txt`` list every pin without a diode within 30 um; the furthest diode lies 41.7 um from its point, at the last data pins of ``u_replay.u_bank3`` (run route-12). The own check ``antenna-strict`` judges the GDS with the SRAMs inside (:doc:`verification`, Strict antenna check). Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) go in after detailed routing, without decap cells, which break the Metal1 spacing rules on IHP.

Timing ECOs
-----------

Two timing ECOs run on routed databases, each in a flow variant of its own with ``eco/timing_eco.tcl``, followed by the flow's fill, final report and GDS steps. The variant ``reva`` takes the base run's ``6_final.odb`` and mends the misses that sign-off finds at revision A's period, 8.68 ns. Revision A is the result (``make reva``). The variant ``revb`` takes revision A to 8.333 ns (``make revb``), with RTL, SRAM placement, pins, power grid and clock gates unchanged and at most 2% of the instances added, resized or moved. The base run is not touched by either.

With the flow timed as sign-off times it, the base run closes revision A on its own figures, and the revision A stage only keeps the margins below: in run route-6 it added 8 hold buffers to raise hold from +9 ps to its 0.05 ns margin, and the revision B stage found nothing to repair, since revision A already met 8.333 ns with +0.212 ns. Before, the flow closed at 8.333 ns on its nominal extraction while sign-off timed the slow corner with 1.12 times that capacitance, and an input path behind a long net missed at sign-off even at 8.68 ns (``rpl_ready`` to ``u_replay.rpl_data[20]`` by 0.8 ps in the base run of route-5), which the revision A stage then mended.

The ECO reads the parasitics of the source database, extracted in a session of its own and scaled per corner as in the flow, and then the constraints at the variant's period with the tree built. Fill is removed and every cell is locked. Slew and capacitance are repaired with a 15% margin, with a buffer beside the driver of any net still above 85% of its slew limit. Setup is repaired with a 0.15 ns margin (0.05 ns left one input path 3 ps short at sign-off, run eco-1) by resizing, pin swaps and buffer removal (no gate cloning), then hold with a 0.05 ns margin and buffers limited to 1% of the instances. Setup repair builds no new buffers: rebuffering builds its trees from the global routes kept in the database, and on revision A of run route-8 it stopped the stage with ``RSZ-0074`` on a net whose guides no longer reached a pin that the repair rounds had moved. New and resized cells are legalized while the rest stay locked, and the wires of every net whose pins changed are removed and routed again incrementally, with antenna repair. A net of the source database whose parasitics are partial (its extraction gives more than one tree, although its wire joins every pin in the database) is routed again with them. The stage then extracts the routed result from a copy of its database, as sign-off extracts it, and routes again any net that is still partial, up to twice (``FLW-0985`` in the stage's log), and warns on any net left partial. The resizer's own view after repair is optimistic for the nets that it changes: +0.079 ns where sign-off read +0.023 ns in run eco-1, and +0.155 ns where sign-off read -0.020 ns on revision B of run route-8, where the repair resized one cell and swapped 13 pin pairs on a path that a chain of 21 ``sg13g2_buf_1`` cells made 3.0 ns long (``runs/route-9.rst``). Repair rounds that end on routed and extracted wires were tried on that database (run route-9): the first round reproduced -0.020 ns, and the second stopped with ``RSZ-0074`` on global-route parasitics and with a crash (signal 11) on placement parasitics, so the stage stays one pass. Revision B's stage therefore repairs setup with a 0.5 ns margin and without buffer removal, which crashed (signal 11) at that margin: on route-9's revision A it resized 25 cells of that path (0.05% of the instances), and sign-off read +0.063 ns at 8.333 ns (``runs/route-9.rst``). Fill is placed again. The script counts the added, resized, moved and removed cells against the 2% budget of the source database's instances (fill aside) after legalization, and again on the database that it writes, because the router and the antenna repair can still move neighbours, and stops if either count exceeds it (``eco_changes.txt``). For revision B, sign-off's ``frozen`` check counts them again, and the goal ``eco_changed_pct`` divides them by revision A's instances, which it takes from the database under sign-off (its placed cells less those added plus those removed).

Revision B has its own sign-off configuration, ``signoff/jessore_pdet_b.toml``: the same limits, the functional mode at 8.333 ns, the workload for power at 8.333 ns, and ``[frozen]`` against revision A's database, keeping logic, pins, pin order, outline and clock tree.

Idle power
----------

The idle target of :doc:`specification` (clock running, no strobes) is measured on the gate-level netlist of a database, with the method of the sign-off power figure. The activity comes from the testbench's own runs on the netlist, and power is reported at the typical corner (``typ_1p20V_25C``) in the ``func`` mode of the SDC, with its loads, drivers and clock periods. ``scripts/idle_power/run.sh`` writes the netlist, builds it in Verilator with the testbench and ``scripts/idle_power/power_top.sv``, and runs ``test=idle`` and ``test=workload`` at the period of ``clk`` in ``design.json`` (8.68 ns), or at ``POWER_PERIOD`` (8.333 ns for revision B, whose idle limit holds after the ECO too). ``power_top.sv`` instantiates the testbench, dumps a VCD of ``dut`` over one window of each run and ends the run with the window. The testbench files are not changed.

Verilator traces the testbench's real variables too, and OpenSTA's VCD reader takes the identifier after a real value for a timestamp when it starts with ``#``, which dated the rest of the first block at 2 ps on the tree database of run placement-4 and gave 8,355 constant pins a duty of 12.3 (73.6% instead of 7.5%). The script therefore drops real variables from both dumps before they are read.

.. list-table:: Activity windows
   :header-rows: 1

   * - run
     - window opens
     - length
   * - ``idle``
     - after 20,000 cycles without a strobe, an APB access, a replay request or a replay word
     - 4,000 cycles
   * - ``workload``
     - at strobe 60,000 or later, once strobes have come every 12 cycles for 12,000 cycles
     - 49,152 cycles (4,096 strobes)
   * - ``waiting``
     - ``test=idle_queued`` of the power bench, after 20,000 cycles without traffic at the pins while a replay stream waits for unwritten samples with a second request queued behind it
     - 4,000 cycles

The idle limit holds in both idle states, the ``idle`` window and the ``waiting`` window, each against the same workload. The ``waiting`` run is built from the power bench (``tests/pdet_power_tb.sv``) with the same ``power_top.sv``, since its signal names are those of the testbench. Traffic in an idle window, a missed strobe in the workload window, or any ``ERROR`` of a bench fails the run. The workload window spans one SF7 window at D = 4, because replay bursts and SRAM traffic make short windows unrepresentative. On an earlier placement, windows of 4,000 cycles at strobes 45,000, 60,000 and 80,000 gave 30.1, 23.2 and 24.7 mW of standard-cell power.

``scripts/idle_power/power.tcl`` then reads the database, its parasitics and the VCD (scope ``power_top/bench/dut``) in OpenROAD and runs ``report_power``. The parasitics follow the database: ``estimate_parasitics -placement`` before routing, extraction with the platform's rules on a routed database, or the SPEF named by ``POWER_SPEF``, such as the one that sign-off extracts. Standard-cell power is the total less macros and pads, and the SRAMs are reported on their own. A missing file, a clock period more than 1% from the SDC's, an unreadable power report, or fewer than 90% of the pins annotated from the VCD fails the check, and so does a ratio above the limit.

.. code-block:: text

   make idle-power                 (DFT_DB names the database, POWER_SPEF its parasitics)

A run takes 5 to 6 minutes, of which the Verilator build takes about 200 s, the two runs 75 to 100 s and the two power reports 40 to 55 s.

Results before routing
~~~~~~~~~~~~~~~~~~~~~~

The idle run's long gap is kept free of waiting replay requests, so that it is the idle window. In release 2.0 a request for samples that are not yet written kept the replay gate open, because the controller held its gate open while a stream was active, and this cost 2.2 mW on the placed database and 5.2 mW after the tree. The ``waiting`` window measures that state since release 2.1, whose replay gate closes while the head stream waits.

The check was run on ``4_cts.odb`` after clock tree synthesis, with placement parasitics, at commit ``10c7895``. Every pin was annotated in both windows. It passes at 6.5%.

.. list-table:: Power after clock tree synthesis, typical corner (mW)
   :header-rows: 1

   * - group
     - idle
     - workload
   * - standard cells
     - 3.71
     - 57.12
   * - sequential
     - 1.36
     - 21.78
   * - combinational
     - 0.31
     - 2.99
   * - clock network cells
     - 2.04
     - 32.36
   * - SRAMs
     - 0.002
     - 0.326
   * - idle over workload, standard cells
     - 6.5%
     -

In idle, every gate is closed, and the power is that of the ``clk`` trunk and root with the 12 gates (3.06 mW), the ``apb_pclk`` branch (0.32 mW) and the logic (0.31 mW). In the workload window the enable of every gate but those of the event arbiter and the register file is high in every cycle. The SRAM Liberty views charge about 0.01 pJ per clock edge, so the SRAMs hardly count.

Results on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks of each release run the check on both revisions' routed databases, each with the typical-corner parasitics that its sign-off extracted, and every pin was annotated in both windows of both in release 1.1 and in release 2.0 (``runs/release-2.0.rst``).

.. list-table:: Idle power, typical corner, release-1.1 and release-2.0
   :header-rows: 1

   * - revision
     - ``clk``
     - idle (mW)
     - workload window (mW)
     - ratio
     - sign-off's workload power (mW)
   * - A, release 1.1
     - 8.68 ns
     - 4.544
     - 62.461
     - 7.3%
     - 60.04
   * - B, release 1.1
     - 8.333 ns
     - 4.711
     - 65.061
     - 7.2%
     - 62.52
   * - A, release 2.0
     - 8.68 ns
     - 4.464
     - 60.470
     - 7.4%
     - 58.20
   * - B, release 2.0
     - 8.333 ns
     - 4.633
     - 62.972
     - 7.4%
     - 60.61

The SRAMs take 0.002 mW in idle in both revisions.

Power by unit
-------------

Where the workload power goes is measured on a routed database with the windows, corner and parasitics of the idle-power check. ``make power-table`` runs after ``make idle-power`` on the same database and reads its two activity windows. ``scripts/power_table/instances.tcl`` reports the power of every instance in each window (OpenSTA's ``instance_power``, typical corner, the SPEF named by ``POWER_SPEF``), with its kind and the clock branch above it, and ``scripts/power_table/power_table.py`` sums the rows into the tables below and reads the workload dump once more for the register groups. The rows are assigned as follows.

* A register or SRAM belongs to the clock domain of the root gate above its clock pin (through any leaf gate), or to the always-clocked ``clk`` or ``apb_pclk`` domain.
* A clock-tree buffer or dummy load belongs to the domain of its branch. Buffers on the ungated ``clk`` branch are the clock trunk.
* Logic belongs to the unit of the nearest register or SRAM that it feeds, found by one breadth-first walk back from all of them at once, and to that unit's domain.
* A register group is a register's name without its last index. Its change duty is the share of the window's cycles in which any of its bits changes. This is a lower bound of its load duty, because a load of an equal value does not show in the dump.

The sums equal ``report_power``'s total within rounding. The tables of release 2.0 come from revision A's routed database and the typical-corner SPEF of its sign-off (``runs/power-1.rst``).

.. include:: power_release_2.0.rst

Release 2.0 draws 61% of its workload power in the clock network, and 34.2 of its 60.8 mW in the 1,635 ``sg13g2_buf_16`` of the tree, because the tree builder was given no buffer list. Its sequential power is mostly the flops' own clock pins, about 5.1 uW for a flop behind an open gate at 8.68 ns whether or not it loads, and every gate but the event arbiter's and the register file's is open in every workload cycle. Idle power is the clock trunk (2.86 of 4.47 mW), the 167 always-clocked registers (0.84 mW), the ``apb_pclk`` branch (0.40 mW) and the leakage of the logic (0.33 mW).

Release 2.1 therefore makes four changes, each predicted from the table of release 2.0 and then measured at the tree stage.

1. The tree builder gets a buffer list: ``sg13g2_buf_4`` leaves, ``sg13g2_buf_2`` and ``sg13g2_buf_4`` above them, and ``sg13g2_buf_2`` as its root buffer, which is also the cell of its balancing chains (``flow/config.mk``, ``runs/power-1.rst``, ``runs/cts-2.rst``).
2. Unit gates follow each unit's own work (:doc:`specification`, Clock gating and idle). In the workload window the enables of the discriminator, the lanes, the DSSS correlator, the replay controller, the dechirper, the FFT and the peak finder are high in 30%, 3 to 4%, 7%, 12%, 19%, 16% and 2% of the cycles (``make gate-duty`` on the RTL).
3. Leaf gates for the front end's register groups that load once per ADC sample, once per product or once per channel sample, 11 gates over about 350 flops.
4. The idle floor: the ADC sample pin registers, the replay request registers and their queue entry, and the APB request and read-data registers move behind gates of their own, which takes 112 flops off the always-clocked ``clk`` logic and 77 off the ``apb_pclk`` branch.

.. list-table:: Predicted and measured power, typical corner, own windows (mW)
   :header-rows: 1

   * - step
     - workload, predicted
     - idle, predicted
     - ratio, predicted
     - measured
   * - release 2.0, routed, sign-off SPEF
     - 60.84
     - 4.47
     - 7.3%
     - 60.84, idle 4.47, waiting 10.25 (7.4% and 17.0% of standard cells)
   * - 1, tree buffers
     - 36.8
     - 2.68
     - 7.3%
     - tree stage of release 2.0's placement: 55.90 to 34.86 (``runs/power-1.rst``)
   * - 1 and 2, unit gates
     - 13.4
     - 2.68
     - 20.0%
     -
   * - 1 to 3, front-end leaf gates
     - 10.9
     - 2.56
     - 23.6%
     -
   * - 1 to 4, idle floor, root buffer ``sg13g2_buf_8``
     - 10.3
     - 1.3
     - 12.7%
     - tree stage of the 2.1 RTL: 10.62, idle 1.91, waiting 1.90 (18.2% and 18.2%, ``runs/cts-2.rst``)
   * - 1 to 4, root buffer ``sg13g2_buf_2``
     -
     -
     -
     - the same placement: 9.88, idle 1.31 (13.3%); frozen RTL at the tree stage of run route-10: 9.51, idle 1.125, waiting 1.122 (11.8%); route-10's revision A, flow extraction: 10.69, idle 1.68, waiting 1.68 (15.7%, ``runs/route-10.rst``); route-11's revision A with the three mends, sign-off's parasitics: 10.80, idle 1.69, waiting 1.68 (15.7% and 15.6%, ``runs/route-11.rst``)

The predictions scale the clock network by the tree stage's ratio (0.345, and 0.433 on the trunk), the clock and sequential power of each gated domain by its enable duty, and the front end's gated flops by their leaf gates' duty. They missed the tree builder's balancing chains: the always-clocked registers are balanced against the gated trees by chains of the root buffer, 92 of them on ``clk`` at the tree stage of the 2.1 RTL, and those chains toggle in idle (0.80 mW with ``sg13g2_buf_8``, 0.22 mW with ``sg13g2_buf_2``). The measured workload is 82% below release 2.0's on the routed revision A, far past the 30% of the goal, and the idle limit is what bounds the cut, as finding P4 of :doc:`design_review` expected. Routed wires raised the trunk's idle power from 0.53 to 0.90 mW, and the ratio from 11.8% to 15.7%, over the limit. The tree of the 51 always-clocked registers (0.34 mW) and the balancing chains (0.33 mW) are most of it, and the chains are the next cut. No change has been held back so far, because the idle floor can still come down.
