Jessore-PDET integration
========================

``jessore_pdet`` is delivered to the chip as one flat hard block in IHP SG13G2, built from ``sg13g2_stdcell`` cells and eleven SRAM macros of the PDK. It comes in two revisions with the same outline, pins, power grid and clock tree. Revision A runs ``clk`` at 8.68 ns (115.2 MHz) and is the base run's routed database after the timing ECO stage ``reva``. Revision B runs ``clk`` at 8.333 ns (120 MHz) and is revision A's routed database after the timing ECO stage ``revb`` (both ``eco/timing_eco.tcl``). Both come from the release run release-1.0. The function is specified in :doc:`specification` and the ports and registers in :doc:`interface`.

Coordinates are given in micrometres in the block's frame, with the origin at the lower-left corner of the die. They were taken from the routed database of run route-4. Release-1.0 has the same outline and the same signal pins (its DEF was compared), and its SRAM placement and TopMetal1 straps come from the same settings. The outline and pins hold for both revisions, because the frozen check in revision B's sign-off finds no change of outline, pins or pin order. The ECO stages leave the SRAMs and the power grid as they are, apart from the Metal3 pads of the rail stacks that the revision A stage enlarges.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,396.16 x 1,496.88 um (3,586,764 um2, aspect ratio 1.601:1)
   * - core
     - (17.76, 18.90) to (2,378.40, 1,477.98), 2,360.64 x 1,459.08 um
   * - rows
     - 386 rows of ``CoreSite``, 3.78 um high
   * - layers used by the block
     - Metal1 to Metal5 for signals and rails, TopMetal1 for the supply straps
   * - layer left to the chip
     - TopMetal2
   * - routed cells and utilization
     - 61,279 cells, 937,119 um2, 52.0% (revision A, release-1.0)

Signals route on Metal2 to Metal5 inside the block, and nothing of the block is drawn on TopMetal2. The chip can therefore route across the block on TopMetal2 only. The supply ring lies in the margin between the die edge and the core (see Supply).

Pins
----

Signal pins lie on the west, north and east edges. The south edge has none. Pins on the west and east edges are Metal3 rectangles, and pins on the north edge are Metal2 rectangles. Each is 0.20 um wide and reaches 0.72 um into the die from its edge.

The position counts the pins of one edge from 1, from the south on the west and east edges and from the west on the north edge. The bits of a bus are not placed in bit order and are interleaved with other ports of the same group. A bus is therefore given by the range of positions and coordinates that it spans. The LEF abstract gives the place of every bit.

.. list-table:: Edges
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - west
     - Metal3
     - 33
     - y = 679.98 to 884.10
   * - north
     - Metal2
     - 103
     - x = 177.12 to 2,309.28
   * - east
     - Metal3
     - 148
     - y = 553.14 to 1,286.46
   * - south
     -
     - 0
     -

.. list-table:: Signal pins
   :header-rows: 1

   * - port
     - dir
     - edge
     - positions
     - coordinate (um)
   * - ``clk``
     - in
     - west
     - 32
     - y = 822.78
   * - ``rst_n``
     - in
     - west
     - 3
     - y = 687.54
   * - ``adc_i[11:0]``
     - in
     - west
     - 1 to 21
     - y = 679.98 to 755.58
   * - ``adc_q[11:0]``
     - in
     - west
     - 19 to 31
     - y = 746.34 to 768.18
   * - ``adc_strobe``
     - in
     - west
     - 33
     - y = 884.10
   * - ``agc_gain[5:0]``
     - out
     - west
     - 11 to 18
     - y = 711.06 to 740.46
   * - ``evt_valid``
     - out
     - east
     - 6
     - y = 844.62
   * - ``evt_ready``
     - in
     - east
     - 7
     - y = 845.46
   * - ``evt_data[63:0]``
     - out
     - east
     - 1 to 66
     - y = 553.14 to 895.02 (bits 58, 59, 62 and 63, which are always 0, at positions 1 to 4)
   * - ``rpl_req_valid``
     - in
     - east
     - 89
     - y = 1,145.34
   * - ``rpl_req_ready``
     - out
     - east
     - 68
     - y = 1,127.70
   * - ``rpl_req_start[31:0]``
     - in
     - east
     - 67 to 110
     - y = 1,126.86 to 1,162.98
   * - ``rpl_req_count[11:0]``
     - in
     - east
     - 69 to 112
     - y = 1,128.54 to 1,164.66
   * - ``rpl_valid``
     - out
     - east
     - 114
     - y = 1,173.06
   * - ``rpl_ready``
     - in
     - east
     - 115
     - y = 1,173.90
   * - ``rpl_data[31:0]``
     - out
     - east
     - 113 to 148
     - y = 1,172.22 to 1,286.46
   * - ``rpl_last``
     - out
     - east
     - 117
     - y = 1,175.58
   * - ``rpl_err``
     - out
     - east
     - 120
     - y = 1,178.10
   * - ``apb_pclk``
     - in
     - north
     - 94
     - x = 1,037.28
   * - ``apb_presetn``
     - in
     - north
     - 74
     - x = 969.12
   * - ``apb_paddr[11:0]``
     - in
     - north
     - 30 to 65
     - x = 474.72 to 916.32
   * - ``apb_psel``
     - in
     - north
     - 70
     - x = 944.16
   * - ``apb_penable``
     - in
     - north
     - 69
     - x = 943.20
   * - ``apb_pwrite``
     - in
     - north
     - 59
     - x = 865.44
   * - ``apb_pwdata[31:0]``
     - in
     - north
     - 1 to 44
     - x = 177.12 to 683.04
   * - ``apb_prdata[31:0]``
     - out
     - north
     - 49 to 97
     - x = 824.16 to 1,042.08
   * - ``apb_pready``
     - out
     - north
     - 72
     - x = 959.52
   * - ``apb_pslverr``
     - out
     - north
     - 81
     - x = 1,006.56
   * - ``test_mode``
     - in
     - north
     - 75
     - x = 972.00
   * - ``scan_en``
     - in
     - north
     - 103
     - x = 2,309.28
   * - ``scan_in[8:0]``
     - in
     - north
     - 6 to 101
     - x = 189.60 to 1,679.52 (each chain in Scan)
   * - ``scan_out[8:0]``
     - out
     - north
     - 14 to 102
     - x = 268.32 to 1,939.68 (each chain in Scan)

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block.

Supply pins
~~~~~~~~~~~

The block's supply pins are its vertical TopMetal1 straps and the two TopMetal1 sides of its core ring. The straps are 2.2 um wide and run the whole height of the block. They come in pairs, ``VSS`` to the west and ``VDD`` to the east, 2.2 um apart (4.4 um from centre to centre), at a pitch of 75.6 um. The first ``VSS`` strap is centred 13.6 um east of the core's west edge, at x = 31.36.

.. list-table:: TopMetal1 supply pins
   :header-rows: 1

   * - net
     - shapes
     - centre x (um)
     - width (um)
     - y (um)
   * - ``VSS``
     - 32 straps
     - 31.36 + 75.6 n, n = 0 to 31 (last 2,374.96)
     - 2.2
     - 2.40 to 1,494.48
   * - ``VDD``
     - 31 straps
     - 35.76 + 75.6 n, n = 0 to 30 (last 2,303.76)
     - 2.2
     - 2.40 to 1,494.48
   * - ``VDD``
     - ring, west and east sides
     - 3.76 and 2,392.40
     - 5.0
     - 2.40 to 1,494.48
   * - ``VSS``
     - ring, west and east sides
     - 10.76 and 2,385.40
     - 5.0
     - 9.40 to 1,487.48

Below the pins the ring closes on Metal5 (``VDD`` at y = 2.40 to 7.40 and 1,489.48 to 1,494.48, ``VSS`` at y = 9.40 to 14.40 and 1,482.48 to 1,487.48). Metal1 rails join the straps of their net through stacked vias. Over the standard cells, 1.0 um Metal5 straps lie over every eighth pair of rails, on rails of their own net, and join TopMetal1 at each crossing (:doc:`implementation`, Power grid). Over the SRAMs a Metal5 grid (2.0 um straps at a 16 um pitch) joins the macros' Metal4 supply pins to the TopMetal1 straps. The chip sees Metal5 in the block only as obstruction.

Chip straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip supplies the block through TopMetal2 straps that cross the block's TopMetal1 straps. The static IR-drop analysis of sign-off (``[power]`` in ``signoff/jessore_pdet.toml`` and ``signoff/jessore_pdet_b.toml``, written by ``scripts/feed_points.tcl``) assumes horizontal TopMetal2 straps in ``VDD`` and ``VSS`` pairs at the block's pitch of 75.6 um, 4.4 um apart. It feeds the grid at each crossing of such a strap with a TopMetal1 strap of the same net, which puts the ``VDD`` feed points at y = 33.60 + 75.6 n and the ``VSS`` feed points at y = 38.00 + 75.6 n in block coordinates. A chip grid at another pitch or position must have the analysis repeated with feed points of its own.

The lists in both sign-off configurations hold every such crossing on the frozen outline, 618 on ``VDD`` and 638 on ``VSS``.

.. list-table:: Supply figures
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - static IR drop, ``VDD`` / ``VSS`` (limit 3% each)
     - 0.125% / 0.133% (1.49 mV / 1.60 mV), release-1.0
     - 0.130% / 0.139% (1.56 mV / 1.67 mV), release-1.0
   * - power, sustained workload, typical corner
     - 60.03 mW, release-1.0
     - 62.51 mW, release-1.0
   * - standard-cell power, idle with the clock running
     - 4.548 mW (7.3% of the workload window's), release-1.0
     - 4.715 mW (7.2%), release-1.0

In release-1.0 the worst drop of revision A lies at ``clkbuf_5_24_0_clk_fft`` near (1,590, 522) um on ``VDD`` and at ``clkbuf_4_8_0_clk_replay`` near (1,656, 1,137) um on ``VSS``.

Halo and keep-outs
------------------

The database sets no halo on the block or on its macros, and it holds no routing obstructions. The keep-outs inside the block are placement blockages around the SRAMs, which matter to the chip only as the places where the block has no standard cells.

* Each SRAM has a soft placement blockage 40 um wide around it, clipped to the core.
* SRAMs in a row stand 40 um apart with a hard placement blockage in the gap (7 gaps).
* Rows are cut for 40 um to the west and east of each SRAM and for one row height (3.78 um) above and below it.

.. list-table:: SRAM macros
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_dechirp.u_table.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - MX
     - (476.10, 18.90)
     - (892.74, 137.68)
   * - ``u_fft.u_store0.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (932.74, 18.90)
     - (1,635.57, 155.87)
   * - ``u_fft.u_store1.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - (1,675.57, 18.90)
     - (2,378.40, 155.87)
   * - ``u_fft.u_store2.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (932.74, 375.87)
     - (1,635.57, 512.84)
   * - ``u_fft.u_store3.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - (1,675.57, 375.87)
     - (2,378.40, 512.84)
   * - ``u_peak.u_hist1.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - MX
     - (1,048.48, 1,007.86)
     - (1,465.12, 1,126.64)
   * - ``u_replay.u_bank2.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - MX
     - (1,505.12, 935.30)
     - (1,921.76, 1,126.64)
   * - ``u_replay.u_bank3.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - MX
     - (1,961.76, 935.30)
     - (2,378.40, 1,126.64)
   * - ``u_peak.u_hist0.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - R0
     - (1,048.48, 1,359.20)
     - (1,465.12, 1,477.98)
   * - ``u_replay.u_bank0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - (1,505.12, 1,286.64)
     - (1,921.76, 1,477.98)
   * - ``u_replay.u_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - (1,961.76, 1,286.64)
     - (2,378.40, 1,477.98)

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - the chip's clock tree, which ends in ``sg13g2_buf_8``
     - 8.68 ns in revision A, 8.333 ns in revision B, 20 ns in scan shift
     - every datapath unit and all SRAMs
   * - ``apb_pclk``
     - the host's APB clock, from the chip's clock tree, which ends in ``sg13g2_buf_8``
     - 25 ns, 20 ns in scan shift
     - APB slave only

``apb_pclk`` is asynchronous to ``clk``, and the block assumes no phase or frequency relation between them in functional operation. There are no generated or divided clocks inside. Register accesses cross to the core through a four-phase request and acknowledge handshake with two-flop synchronizers, and the constraints bound the crossing to one ``clk`` period in each direction. In scan shift both clocks run at 20 ns, and sign-off's ``shift`` mode times them from the same edge. The constraints take 0.25 ns of setup and 0.05 ns of hold uncertainty on both clocks, with a derate of 0.95 (early) and 1.05 (late) on cells and wires.

``clk`` enters on the west edge and runs as a buffered trunk to the clock root in the middle of the die, where all clock gates sit. The power in idle (clock running, no strobes) assumes that ``clk`` keeps running between sniff windows, as the receiver's PLL stays locked.

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer of its own clock, so its clock must run for the release to take effect. With ``test_mode`` high both resets come straight from their pins. A reset of one domain acts asynchronously only on that domain. The other domain sees it through a synchronizer and applies it as a synchronous clear.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - alone, it does
   * - ``rst_n``
     - ``clk``
     - Clears every ``clk``-domain register. ``agc_gain`` returns to 0, the channel sample index and ``write_count`` restart at 0 and the replay ring is empty. SRAM contents are kept, but the twiddle and chirp table must be loaded again. While the core is in reset, ``evt_valid``, ``rpl_valid`` and ``rpl_req_ready`` are low and ADC strobes are ignored. An APB access during or across the reset ends at once with ``apb_pslverr``, and ``STATUS.core_reset`` is set.
   * - ``apb_presetn``
     - ``apb_pclk``
     - Returns the APB slave to idle and abandons an access in flight. The core half of the crossing is cleared synchronously, and a register write that the core has already performed stays. Detection, replay and events continue, and every register keeps its value.

After ``rst_n`` rises the core stays in reset for two rising edges of ``clk``, so no output changes before the third edge and a strobe at either of the two edges is ignored (:doc:`verification`, Rules applied by the testbench). APB accesses in about the first 100 ns after ``rst_n`` rises still end with ``apb_pslverr``, because the APB side learns of the end of the core reset through a synchronizer (:doc:`interface`, APB).

The constraints bound ``rst_n`` to one ``clk`` period from its pin and ``apb_presetn`` to one ``apb_pclk`` period, and take no hold relation at either pin because the release is synchronized. The input delay of ``rst_n`` is 40% of the ``clk`` period, counted from the ideal clock edge and not from the registers' clock arrival.

Interface timing
----------------

The RF neighbour, the demodulator, the APB interconnect and the test controller are all taken as digital blocks on the same die, and one set of drivers and loads serves all four. Every data input is driven by ``sg13g2_buf_4``, the buffer that a neighbour places behind its interface register. Every output drives 10 fF, which is about one buffer input (3 fF) and 40 um of Metal2 to Metal4 wire. The chip must buffer longer routes. The constraints also set a maximum transition of 1.0 ns and a maximum fanout of 8 throughout the block.

Every input and output is registered next to its pin, except ``evt_ready`` and ``rpl_ready``. These two drive the load enable of their port's output stage directly. Logic lies behind them inside the block, and the demodulator must keep to its 50% budget on them as on every other input.

Budgets are given as the share of the period taken outside the block, that is the input delay before the block's input register and the output delay after the block's output register. They count from the mean clock arrival at the block's registers, not from the clock pin, so revision B keeps the same percentages. The minimum input and output delay is 0 on every port.

.. list-table:: Drivers, loads and budgets
   :header-rows: 1

   * - ports
     - neighbour
     - driver or load
     - clock
     - budget
     - revision A
     - revision B
   * - ``clk``, ``apb_pclk``
     - chip clock tree
     - ``sg13g2_buf_8``
     -
     -
     -
     -
   * - ``adc_i``, ``adc_q``, ``adc_strobe``
     - RF neighbour
     - ``sg13g2_buf_4``
     - ``clk``
     - input 40%
     - 3.472 ns
     - 3.333 ns
   * - ``agc_gain``
     - RF neighbour
     - 10 fF
     - ``clk``
     - output 45%
     - 3.906 ns
     - 3.750 ns
   * - ``rst_n``
     - RF side
     - ``sg13g2_buf_4``
     - ``clk``
     - input 40% of the ideal edge, at most one period to the synchronizer
     - 3.472 ns
     - 3.333 ns
   * - ``evt_ready``, ``rpl_req_valid``, ``rpl_req_start``, ``rpl_req_count``, ``rpl_ready``
     - demodulator
     - ``sg13g2_buf_4``
     - ``clk``
     - input 50%
     - 4.340 ns
     - 4.167 ns
   * - ``evt_valid``, ``evt_data``, ``rpl_req_ready``, ``rpl_valid``, ``rpl_data``, ``rpl_last``, ``rpl_err``
     - demodulator
     - 10 fF
     - ``clk``
     - output 50%
     - 4.340 ns
     - 4.167 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_presetn``
     - APB interconnect
     - ``sg13g2_buf_4``
     - ``apb_pclk``
     - input 40%
     - 10.0 ns
     - 10.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - APB interconnect
     - 10 fF
     - ``apb_pclk``
     - output 40%
     - 10.0 ns
     - 10.0 ns
   * - ``scan_en``, ``test_mode``
     - test controller
     - ``sg13g2_buf_4``
     - ``clk``
     - input 40%, see Scan
     - 3.472 ns
     - 3.333 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - test controller
     - ``sg13g2_buf_4``, 10 fF
     - ``clk``
     - input and output 40%
     - 8.0 ns in shift
     - 8.0 ns in shift
   * - ``scan_in[8]``, ``scan_out[8]``
     - test controller
     - ``sg13g2_buf_4``, 10 fF
     - ``apb_pclk``
     - input and output 40%
     - 8.0 ns in shift
     - 8.0 ns in shift

In scan shift the functional ports keep their percentages of the 20 ns clocks. The worst output path met its budget with 1.901 ns to spare at the slow corner in revision A and with 1.727 ns in revision B (``rpl_data[5]`` in both, release-1.0).

Scan
----

Eight chains shift on ``clk`` and one on ``apb_pclk``, stitched by location after placement. The scan flops are ``sg13g2_sdfrbpq``, which have an asynchronous reset. Each ``scan_out`` pin leaves through an AND gate (``sg13g2_and2_1``) with ``scan_en``, so it is 0 whenever ``scan_en`` is low. ``scan_en`` is also the scan enable of every clock gate and opens all of them while it is high. Each chain runs down the west half of its strip of the core and back up the east half, which brings both of its ends near the north edge.

.. list-table:: Chains (lengths of release-1.0)
   :header-rows: 1

   * - chain
     - clock
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - flops
   * - 0
     - ``clk``
     - 189.60
     - 268.32
     - 710
   * - 1
     - ``clk``
     - 355.68
     - 432.48
     - 711
   * - 2
     - ``clk``
     - 517.92
     - 579.36
     - 711
   * - 3
     - ``clk``
     - 685.92
     - 704.16
     - 711
   * - 4
     - ``clk``
     - 797.28
     - 985.44
     - 711
   * - 5
     - ``clk``
     - 991.20
     - 1,250.40
     - 711
   * - 6
     - ``clk``
     - 1,297.44
     - 1,457.76
     - 711
   * - 7
     - ``clk``
     - 1,679.52
     - 1,939.68
     - 711
   * - 8
     - ``apb_pclk``
     - 425.76
     - 856.80
     - 87

The chains hold all 5,774 scan flops. In release-1.0 the scan shift simulation shifted all nine chains of both revisions, and each measured length equals its traced length.

Test controller
~~~~~~~~~~~~~~~

Sign-off times two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1 with both clocks at 20 ns. Capture (``test_mode`` high, ``scan_en`` low) has no separate sign-off mode. The flow times one merged set with both signals free, and there it gives the paths from ``scan_en`` and ``test_mode`` two core periods for setup (a multicycle path of 2, with 1 for hold) and leaves their paths to the ``scan_out`` pins and into the ``apb_pclk`` half untimed. The test controller must keep to the rules below, which make that exception hold.

* During functional operation ``test_mode`` and ``scan_en`` are static and low.
* ``test_mode`` is set high before the first shift and held high for the whole test.
* ``scan_en`` changes only between shift and capture. At least one whole period of the 20 ns test clock must lie between a change and the next active edge of ``clk`` or ``apb_pclk``, which gives the signal the two core periods to settle that the flow assumes, and the same time in the ``apb_pclk`` half.
* Both ``rst_n`` and ``apb_presetn`` are held inactive (high) during shift, because with ``test_mode`` high they act directly on the scan flops.

SRAM tie-offs
-------------

The SRAMs sit inside the wrappers ``pdet_sram_1p512x32``, ``pdet_sram_1p256x32`` and ``pdet_sram_2p256x32``, which tie the inputs below. The BIST ports are tied inactive. The block therefore gives no memory test access at its pins, and the scan chains cover the flops only.

.. list-table::
   :header-rows: 1

   * - inputs
     - single-port macros
     - two-port macro, port A
     - two-port macro, port B
   * - ``A_DLY``, ``B_DLY``
     - 1
     - 1
     - 1
   * - bit mask ``A_BM``, ``B_BM``
     - all 1 (full-word writes)
     - all 1
     - all 1
   * - ``*_BIST_CLK``, ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``
     - 0
     - 0
     - 0
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
     - 0
     - 0
   * - ``A_WEN``, ``A_DIN``
     - driven
     - 0 (port A only reads)
     -
   * - ``B_REN``
     -
     -
     - 0 (port B only writes), ``B_DOUT`` left open

Revision B
----------

Revision B is revision A's routed database with setup and hold repair only. RTL, SRAM placement, pins, power grid and clock gates are those of revision A. The frozen check in revision B's sign-off of release-1.0 found no change of logic, pins, pin order, outline or clock tree against revision A's database. ``apb_pclk``, the shift mode at 20 ns, the port budgets in percent and the limits are the same as in revision A.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (release-1.0)
     - revision B (release-1.0)
   * - ``clk`` period in ``func``
     - 8.68 ns
     - 8.333 ns
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` included)
   * - setup slack, slow corner, ``func``
     - +0.117 ns
     - +0.133 ns
   * - hold slack, worst corner
     - +0.055 ns (fast)
     - +0.054 ns (fast)
   * - output setup slack, slow corner
     - 1.901 ns
     - 1.727 ns
   * - cells changed by the revision's ECO stage
     - 8 added, 1 resized against the base run
     - 2 resized against revision A (0.003%), 64 nets routed again
   * - cell area
     - 937,119 um2
     - 937,132 um2
   * - power, sustained workload, typical corner
     - 60.03 mW
     - 62.51 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.125% / 0.133%
     - 0.130% / 0.139%

Views
-----

``make views`` builds the views of both revisions from their routed databases, revision A into ``build/views/a`` and revision B into ``build/views/b``, and reads each view back in OpenROAD, OpenSTA or KLayout. ``make views-selftest`` shows that the check rejects a truncated Liberty model and an abstract without its supply pins. The corners are those of the PDK's libraries: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C for the cells and -55 °C for the SRAMs).

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
   * - ``jessore_pdet.gds``
     - copy of the flow's ``6_final.gds``
   * - ``jessore_pdet.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - ``jessore_pdet.v``
     - ``write_verilog`` with the fill cells left out
   * - ``jessore_pdet_pg.v``
     - ``write_verilog -include_pwr_gnd``, every instance
   * - ``jessore_pdet_slow.spef``, ``_typ``, ``_fast``
     - ``extract_parasitics`` with the PDK's extraction rules (``flow/extract.tcl``), capacitance scaled by 1.12, 1.0 and 0.88
   * - ``jessore_pdet_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model``, one corner a session, with that corner's SPEF and the ``func`` constraints at the revision's period, clock ports undriven, ``VDD`` and ``VSS`` as ``pg_pin``
   * - ``jessore_pdet_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` after ``constraints/jessore_pdet.sdc`` was read on the database with propagated clocks and the SPEF of all three corners

The abstract covers each layer from Metal1 to TopMetal1 with one obstruction the size of the outline, which also lies over the signal pins and the straps. A tool that refuses pin access under an obstruction needs cut-outs there. The Liberty models hold the ``func`` mode only, and shift-mode timing is in the SDC. The SDC refers its port delays to register clock pins inside the block (``-reference_pin``), so it serves the flat netlist and not the Liberty model.

Limits not met
--------------

One limit of the plan is not met. It is listed in ``signoff/pending``, and it does not stop sign-off.

.. list-table::
   :header-rows: 1

   * - limit
     - planned
     - reached
   * - cell count
     - about 31,000 cells (29,000 to 35,000)
     - 61,279 routed and 57,827 placed at ``LANES`` = 3, the smallest allowed (release-1.0). The FFT (about 12,000 cells), the dechirper (7,000) and the event FIFO (3,000) are each two to six times their estimates, and no function was cut. The count stays under the sign-off ceiling of 62,000 cells.

