Jessore-PDET integration
========================

``jessore_pdet`` is delivered to the chip as one flat hard block in IHP SG13G2, built from ``sg13g2_stdcell`` cells and eleven SRAM macros of the PDK. It comes in two revisions with the same outline, pins, power grid and clock tree. Revision A runs ``clk`` at 8.68 ns (115.2 MHz) and is the base run's routed database after the timing ECO stage ``reva``. Revision B runs ``clk`` at 8.333 ns (120 MHz) and is revision A's routed database after the timing ECO stage ``revb`` (both ``eco/timing_eco.tcl``). Both come from release 2.0 (``runs/release-2.0.rst``, commit ``55ece16``), whose sign-off figures equal those of run route-9 (``runs/route-9.rst``). Release 2.0 replaces release 1.1 as a whole: a smaller outline with the SRAMs, pins and straps placed again on it, the same pin sides and pin order. The function is specified in :doc:`specification` and the ports and registers in :doc:`interface`.

Coordinates are given in micrometres in the block's frame, with the origin at the lower-left corner of the die. The outline, pin, supply, keep-out and chain tables below are written by ``scripts/integration_tables.tcl`` from revision A's routed database of release 2.0 (``make integration-tables RELEASE_RUN=release-2.0``, into ``doc/integration_tables.rst``). The outline and pins hold for both revisions, because the frozen check in revision B's sign-off finds no change of outline, pins or pin order. The ECO stages leave the SRAMs and the power grid as they are.

Outline
-------

.. include:: integration_tables.rst
   :start-after: .. part: outline
   :end-before: .. part: pin-layout

Pins
----

.. include:: integration_tables.rst
   :start-after: .. part: pin-layout
   :end-before: .. part: edges

The position counts the pins of one edge from 1, from the south on the west and east edges and from the west on the north edge. The bits of a bus are not placed in bit order and are interleaved with other ports of the same group. A bus is therefore given by the range of positions and coordinates that it spans. The LEF abstract gives the place of every bit.

Release 2.0's pin placer chose these places. Later builds take every pin, and the outline and SRAM places, from tables written from release 2.0's revision A (``flow/pins.csv`` and ``flow/floorplan.csv``, by ``scripts/floorplan_tables.tcl``), so the pins keep their edges, order, layers and coordinates while the RTL changes. The floorplan check fails on any pin that differs from ``flow/pins.csv``.

.. include:: integration_tables.rst
   :start-after: .. part: edges
   :end-before: .. part: supply-pins

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are connected to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block.

Supply pins
~~~~~~~~~~~

.. include:: integration_tables.rst
   :start-after: .. part: supply-pins
   :end-before: .. part: keep-outs

Metal1 rails join the straps of their net through stacked vias. Over the standard cells, 1.0 um Metal5 straps lie over every eighth pair of rails, on rails of their own net, and join TopMetal1 at each crossing (:doc:`implementation`, Power grid). Over the SRAMs a Metal5 grid (2.0 um straps at a 16 um pitch) joins the macros' Metal4 supply pins to the TopMetal1 straps. The chip sees Metal5 in the block only as obstruction.

Chip straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip supplies the block through TopMetal2 straps that cross the block's TopMetal1 straps. The static IR-drop analysis of sign-off (``[power]`` in ``signoff/jessore_pdet.toml`` and ``signoff/jessore_pdet_b.toml``, written by ``scripts/feed_points.tcl``) assumes horizontal TopMetal2 straps in ``VDD`` and ``VSS`` pairs at the block's pitch of 75.6 um, 4.4 um apart. It feeds the grid at each crossing of such a strap with a TopMetal1 strap of the same net, which puts the ``VDD`` feed points at y = 33.60 + 75.6 n and the ``VSS`` feed points at y = 38.00 + 75.6 n in block coordinates. A chip grid at another pitch or position must have the analysis repeated with feed points of its own.

The lists in both sign-off configurations hold every such crossing on the frozen outline of release 2.0, 570 on ``VDD`` and 570 on ``VSS`` (620 and 640 on release 1.1's larger outline). ``make feed-points`` writes them to a file of their own.

.. list-table:: Supply figures
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - static IR drop, ``VDD`` / ``VSS`` (limit 3% each)
     - 0.120% / 0.116% (1.44 mV / 1.40 mV), release-2.0
     - 0.125% / 0.121% (1.50 mV / 1.45 mV), release-2.0
   * - power, sustained workload, typical corner
     - 58.20 mW, release-2.0
     - 60.61 mW, release-2.0
   * - standard-cell power, idle with the clock running
     - 4.464 mW (7.4% of the workload window's), release-2.0
     - 4.633 mW (7.4%), release-2.0

In release-2.0 the worst drop of both revisions lies at ``clkload136`` near (1,054, 861) um on ``VDD`` and at ``ANTENNA_31`` near (834, 699) um on ``VSS``.

Halo and keep-outs
------------------

.. include:: integration_tables.rst
   :start-after: .. part: keep-outs
   :end-before: .. part: chains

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
     - Returns the APB slave to idle and abandons an access in flight. The core half of the crossing is cleared synchronously, and a register write that the core has already performed stays. Detection, replay and events continue, and every register keeps its value, except ``STATUS.core_reset``, which is set.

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

In scan shift the functional ports keep their percentages of the 20 ns clocks. In ``func`` the worst output path meets its budget with 2.228 ns to spare at the slow corner in revision A and with 2.053 ns in revision B (``rpl_data[13]`` in both, release-2.0).

Scan
----

Eight chains shift on ``clk`` and one on ``apb_pclk``, stitched by location after placement. The scan flops are ``sg13g2_sdfrbpq``, which have an asynchronous reset. Each ``scan_out`` pin leaves through an AND gate (``sg13g2_and2_1``) with ``scan_en``, so it is 0 whenever ``scan_en`` is low. ``scan_en`` is also the scan enable of every clock gate and opens all of them while it is high. Each chain runs down the west half of its strip of the core and back up the east half, which brings both of its ends near the north edge.

.. include:: integration_tables.rst
   :start-after: .. part: chains

In release-2.0 the scan shift simulation shifted all nine chains of both revisions (5,461 scan flops), and each measured length equals its traced length.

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

Revision B is revision A's routed database with slew, capacitance, setup and hold repair only. RTL, SRAM placement, pins, power grid and clock gates are those of revision A. The frozen check in revision B's sign-off of release-2.0 found no change of logic, pins, pin order, outline or clock tree against revision A's database; the ``revb`` stage resized 25 cells (0.05% of the instances). ``apb_pclk``, the shift mode at 20 ns, the port budgets in percent and the limits are the same as in revision A.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (release-2.0)
     - revision B (release-2.0)
   * - ``clk`` period in ``func``
     - 8.68 ns
     - 8.333 ns
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``frozen`` included)
   * - setup slack, slow corner, ``func``
     - +0.317 ns
     - +0.063 ns
   * - hold slack, worst corner
     - +0.054 ns (fast)
     - +0.054 ns (fast)
   * - output setup slack, slow corner
     - 2.228 ns
     - 2.053 ns
   * - worst slew and capacitance against their limits, any corner
     - 83.1% (``u_fft.u_store2.u_macro/B_DIN[5]``, slow), 74.7% (``u_replay.u_bank0.u_macro/A_DOUT[15]``, slow)
     - the same pins and figures
   * - cells changed by the revision's ECO stage
     - 6 hold buffers added against the base run
     - 25 cells resized against revision A, on the path to ``u_mixer.sum[8]``
   * - cell area
     - 804,786 um2
     - 804,873 um2
   * - power, sustained workload, typical corner
     - 58.20 mW
     - 60.61 mW
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.120% / 0.116%
     - 0.125% / 0.121%

Views
-----

``make views`` builds the views of both revisions from their routed databases, revision A into ``build/views/a`` and revision B into ``build/views/b``, and reads each view back in OpenROAD, OpenSTA or KLayout. The abstract is also routed to in a test top (``pin_access``, see Pin access). ``make views-selftest`` shows that the check rejects a truncated Liberty model, an abstract without its supply pins and an abstract whose obstructions cover the pins. The corners are those of the PDK's libraries: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, -40 °C for the cells and -55 °C for the SRAMs).

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
   * - ``jessore_pdet.gds``
     - copy of the flow's ``6_final.gds``
   * - ``jessore_pdet.lef``
     - ``scripts/views/abstract_lef.tcl`` on ``6_final.odb``, obstructions with pin windows (see Abstract)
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

The Liberty models hold the ``func`` mode only, and shift-mode timing is in the SDC. The SDC refers its port delays to register clock pins inside the block (``-reference_pin``), so it serves the flat netlist and not the Liberty model.

Abstract
~~~~~~~~

The abstract holds the outline, the 284 signal pins with their direction and the ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) pins as the TopMetal1 straps and ring sides. Each layer from Metal1 to TopMetal1 is covered by obstructions except for a window around each pin. Inside a window every shape of another net stays covered, whether it is a signal wire, a special wire or a shape of a cell or SRAM, so a route in the window cannot short to the block. Wire of the pin's own net inside its window is given as further geometry of the pin. A pin in the abstract can therefore reach up to 1.72 um into the die, and a few take a jog of their wire onto the next track or a via enclosure on the layer above. Metal1 and Metal5 have no windows and stay covered whole. TopMetal2 and the cut layers carry no obstructions. A via of the chip that keeps the metal spacing to the covered enclosures of the block's cuts also keeps the cut spacing (0.22 um) to the cuts.

.. list-table:: Pin windows
   :header-rows: 1

   * - pins
     - layers opened
     - window
   * - west and east signal pins
     - Metal3 and Metal4
     - the pin grown by 0.60 um on each side, from the die edge to 1.0 um past the pin
   * - north signal pins
     - Metal2 and Metal3
     - the pin grown by 0.60 um on each side, from the die edge to 1.0 um past the pin
   * - ``VDD`` and ``VSS`` straps and ring sides
     - TopMetal1
     - the strap grown by 1.64 um on every side, within the die

The side clearance of 0.60 um is the largest spacing in the Metal1 to Metal5 spacing tables, so a wire on the pin's track keeps its spacing to the obstruction whatever width the router takes the obstruction to have. The 1.0 um past the pin leaves room for a via on the pin's innermost track with its enclosure and that spacing. The layer above the pin is opened as well, because a via that a router drops onto the pin from that layer needs its upper enclosure free. The strap clearance is the TopMetal1 spacing. The windows of neighbouring pins (0.84 um apart at the least) merge, as do the two straps of a pair.

In both revisions of release-2.0 the windows hold 82 covered rectangles of other nets (12 on Metal2, 33 on Metal3 and 37 on Metal4). In release 1.1 they were also 82 (7, 47 and 28), and were the wires of neighbouring pins where these jog near the edge and the ``VDD`` via stacks of the ring beside the west and east pins; those of release 2.0 were counted but not sorted by kind. The TopMetal1 windows hold nothing but the supply pins, and no cell or SRAM lies near a window, so the covering of cell and SRAM shapes has not run on this design.

Pin access
~~~~~~~~~~

``pin_access`` (``scripts/views/check_access.tcl``) places the abstract as a fixed macro in a test top and routes to it in OpenROAD. The test top is 40.56 um wider than the block on the west and east and 40.32 um on the north and south, with rows of ``CoreSite`` and the tracks of ``flow/tracks.tcl``. The block therefore lies on the top's Metal3 tracks but half a pitch (0.24 um) off its Metal2 and Metal4 tracks, as a chip grid need not line up with the block, and the routes have to run into the pin windows instead of stopping at the edge. A top-level pin on the same edge and layer lies in line with each signal pin, and a net joins the two. ``global_route`` and ``detailed_route`` run on Metal2 to Metal5. A macro grid of ``pdngen`` lays TopMetal2 stripes over the block at the positions of the IR-drop analysis (2.2 um wide, ``VDD`` at y = 33.60 + 75.6 n and ``VSS`` at y = 38.00 + 75.6 n) and joins them to TopMetal1.

The check passes only if all of the following hold:

* every net is connected, traced through its own wire and via enclosures from the top pin to the block pin,
* the detailed router reports no violation,
* no route comes closer to an obstruction of the block than the layer's minimum spacing (0.21 um on Metal2 to Metal5),
* every strap and ring side of the block takes at least one TopVia2 whose TopMetal1 enclosure lies at least 1.64 um from the block's TopMetal1 obstructions.

The spacing to the obstructions is measured by the check itself, because the detailed router accepts a route that ends on a pin under an obstruction and reports no violation.

.. list-table:: Pin access on the routed databases of release-2.0
   :header-rows: 1

   * - abstract
     - nets connected
     - violations
     - nets against an obstruction
     - straps with a clear TopVia2
     - time
   * - revision A
     - 284 of 284
     - 0
     - 0
     - ``VDD`` 32 of 32, ``VSS`` 32 of 32
     - 13 s
   * - revision B
     - 284 of 284
     - 0
     - 0
     - ``VDD`` 32 of 32, ``VSS`` 32 of 32
     - 13 s
   * - abstract of the kind of release-1.0, from revision A (``write_abstract_lef -bloat_occupied_layers``)
     - 284 of 284
     - 0
     - 284
     - ``VDD`` 0 of 32, ``VSS`` 0 of 32
     - 5 s

The self-test writes an abstract of the old kind with ``write_abstract_lef -bloat_occupied_layers`` from the same database, and the check must fail on ``pin_access`` alone. The times are those of release 2.0.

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
     - 48,375 routed at ``LANES`` = 3, the smallest allowed (release-2.0; 61,333 in release 1.1), 37,179 without buffers and ties. One complex multiplier now serves the dechirper and the FFT, and the event, peak and replay units were trimmed, with no function cut (:doc:`implementation`, Size by unit). The count stays under the sign-off ceiling of 62,000 cells.

