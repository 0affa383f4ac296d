Placement-3: tie cells shared by up to eight pins
=================================================

Run placement-3 places the release 1.1 RTL (commit ``8962be1``) with one
change in the floorplan step: the stock tie repair, which gives every tied
pin a tie cell of its own, is replaced by ``flow/ties.tcl``, which ties up
to eight pins, the fanout limit, to one cell. The pins are grouped in name
order, so that a group holds bits of one register or one macro. The outline
was measured, not frozen (``FROZEN_DIE`` empty), and came out equal to
release 1.1's (2,396.16 x 1,496.88 um), because the outline follows the
synthesized area and growth ratios, which this run did not yet change. The
run used 3 threads beside other work, and placement took 23 minutes.

.. code-block:: text

   [INFO FLW-0970] 4356 pins tied by 545 sg13g2_tiehi cells, 1 before, 0 kept for ports
   [INFO FLW-0970] 1296 pins tied by 162 sg13g2_tielo cells, 1 before, 1 kept for ports
   [INFO RSZ-0035] Found 687 fanout violations.
   [INFO RSZ-0038] Inserted 5820 buffers in 1249 nets.

The tie cell that drives the 13 constant output ports keeps them, because
a port cannot be moved to another net in that step, and the output buffers
of placement then stand between it and the ports. The message number of
the tie step has since moved to FLW-0912, since FLW-0970 is the port
buffers' message.

.. list-table:: Placed database, release 1.1 RTL
   :header-rows: 1

   * - figure
     - release 1.1
     - placement-3
   * - cells
     - 57,827
     - 52,547
   * - tie cells
     - 5,656
     - 708
   * - standard-cell area (um2)
     - 833,815
     - 794,466
   * - growth from synthesis with scan (729,716 um2)
     - 1.143
     - 1.089
   * - worst setup slack, slow corner, 8.333 ns, ideal clocks
     - -2.256 ns
     - -1.250 ns
   * - setup violations
     - 15
     - 10

Both placed databases miss setup only on ``adc_strobe`` to the clock-gate
enable flops of ``u_power`` and on one SRAM read, which the placed report
times with ideal clocks; the tree and the port budgets on propagated clocks
close them in release 1.1. ``PLACEMENT_GROWTH`` is set to 1.09 from this
run. Not run: the clock tree, routing and sign-off of this database.
