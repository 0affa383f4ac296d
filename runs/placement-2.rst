Placement 2: supply rails in the sram gaps
==========================================

The floorplan check gained a supply test after the second run: every supply
pin must be on a net, and ``check_power_grid`` must find each of VDD and VSS
in one piece. On the second run's database VSS failed.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (827.040um, 18.680um) - (862.560um, 19.120um), layer: Metal1.
   ... 16 such rail pieces, x 827.04 to 862.56 um, y 18.68 to 132.52 um
   [ERROR PSM-0069] Check connectivity failed on VSS.

The pieces are Metal1 rails of the rows left in the 40 um gap between the
twiddle table and F0. The gap is narrower than the TopMetal1 strap pitch
(75.6 um), and in this one a VDD strap crosses it but no VSS strap does, so
its VSS rails have no via. The other gaps happened to be crossed by both
nets.

Fix
---

``flow/floorplan.tcl`` cuts the rows across every gap between neighbours of
a row (``cut_rows -halo_width_x 40 -halo_width_y 0``). The gaps already hold
hard blockages, so no cell is lost. The third run passes the check.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - grid VSS
     - 16 unconnected rail pieces
     - connected
   * - placed cells
     - 58,401
     - 58,313
   * - utilization
     - 52.0%
     - 52.0%
   * - WNS at 8.333 ns (ns)
     - -0.034
     - -0.116
   * - TNS (ns)
     - -0.034
     - -1.196
   * - failing endpoints
     - 1
     - 23
   * - placer's final weighted congestion
     - 1.126
     - 1.112

Run 3 no longer derates the routing layers during placement (the Metal2
0.65, Metal3 0.5 and Metal4 and Metal5 0.15 adjustments had been set in the
floorplan step), which the placer's congestion estimate hardly noticed. The
slack moved between runs with the placement itself. Of the 23 failing
endpoints of run 3, 19 are the channel filter's output registers, reached
from ``u_chan_filter.step[2]`` through about 45 levels of a
multiply-accumulate carry chain, and 4 are replay controller registers
(``write_count[29]``, ``read_bank[1:0]``, ``in_range``), the worst at -0.035 ns.

.. code-block:: text

   wns -0.116 ns
   tns -1.196 ns
   -0.116  u_chan_filter.step[2]$_DFFE_PN0P_/Q   u_chan_filter.out_i[1]$_DFFE_PP_/D
    0.07   u_replay.u_bank1.u_macro/A_DOUT[7]   u_replay.u_bank1.rdata[7]$_DFFE_PP_/D
   -0.025  rpl_ready                            u_replay.read_bank[1]$_SDFF_PP0_/D

Not checked
-----------

The placer's routability estimate stays above 1 in every run (it reports
that it could not reach its congestion target), so global routing may
overflow. Routing, hold and the clock tree are not run yet.
