Placement-5: tie cells merged by position after global placement
================================================================

Run route-7 tied up to eight pins to one tie cell in name order at the
floorplan step, before anything was placed. Its own slew and capacitance
check on revision A then failed: 527 of its 669 tie nets spanned more than
100 um and 263 more than 200 um, up to 1.6 mm, and ``sg13g2_tiehi_428``
drove 413 fF against the 300 fF that the check reads for it (137.7%),
through the reset pins of flip-flops in ``u_replay``, ``u_regs``,
``u_power`` and ``u_peak`` that lie far apart.

.. code-block:: text

   a electrical-margin FAIL ELECTRICAL MARGIN FAIL worst slew 83.3% (u_fft.u_store3.u_macro/B_BIST_MEN, slow), worst cap 137.7% (sg13g2_tiehi_428/L_HI, slow)

The floorplan step now keeps the stock repair, one tie cell a pin, and
``flow/ties.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``),
when every pin has a position: the pins of each tie kind are binned on a
40 um grid, and up to eight pins of a bin share one tie, which moves to
their centre. On release 1.1's globally placed database the script merged
5,656 ties into 2,764 with a 20 um grid (largest span 36 um) and into 1,262
with a 40 um grid (largest span 77 um), with every input still driven. The
40 um grid was taken: a net of 80 um and eight pins stays far below the
limit.

Run placement-5 places the release 2.0 RTL (commit ``1210c99``) with it,
at 5 threads beside two sign-off runs:

.. code-block:: text

   [INFO FLW-0912] sg13g2_tiehi: 4041 tie cells merged into 981
   [INFO FLW-0912] sg13g2_tielo: 1300 tie cells merged into 226

.. list-table:: Placed database, release 2.0 RTL
   :header-rows: 1

   * - figure
     - route-7 (ties by name)
     - placement-5 (ties by position)
   * - placed cells, SRAMs included
     - 44,038
     - 44,771
   * - tie cells
     - 669
     - 1,207
   * - longest tie net (pin span)
     - 1,641 um
     - 80 um
   * - standard-cell area (um2)
     - 692,972
     - 699,801
   * - worst setup slack, slow, 8.333 ns, ideal clocks
     - -1.324 ns
     - -0.426 ns

In both, only ``adc_strobe`` to the gate enables and SRAM reads miss with
ideal clocks. ``make check-floorplan`` passes (52.2% projected). Not run:
the clock tree, routing and sign-off with this change, and the rounds'
bar on ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that comes with it.
