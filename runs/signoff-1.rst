Sign-off 1: first routed database
=================================

The first routed database (route 1) went through the whole sign-off run in
38 minutes on 8 jobs. Function, equivalence, structure, crossings, layout,
LVS, power and drop passed. The run failed on six checks:

.. code-block:: text

   FAIL  rtl          fail registers: 461 of 5793 registers' next states differ from the RTL
                      fail macros: 2 of 2318 macro inputs differ from the RTL: u_peak.u_hist1.u_macro/A_REN, A_WEN
   FAIL  drc          fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1189.20, 1316.61)
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.003017 ns, adc_q[8] to u_agc.out_q[8]$_DFF_P_/D; 1 of 12011 endpoints
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 176.68 ps (at most 150), u_fft.bin_last$_DFF_PN0_/CLK; 1 of 5747 pins over
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 173 pins over; worst _109601_/A1 1.553 ns (at most 1)
                      fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_replay.u_bank2.u_macro/A_DOUT[2] 77.47 fF (at most 64)
                      fail slew/func/typ_1p20V_25C: 2 pins over; worst u_fft.u_store2.u_macro/A_REN 0.5923 ns (at most 0.476)
   ERROR record       runs/signoff.csv has no row for jessore_pdet: run once with --record, and commit it
   SIGNOFF FAIL jessore_pdet (not signed off): 24 passed; failed: rtl, drc, slack, clocks, electrical, record

Causes and fixes
----------------

The slew and capacitance misses come from the parasitics. Sign-off extracts
the slow corner with 12% more capacitance than the flow's estimates, and the
SRAMs' data and enable pins have lower limits than the constraints' 1.0 ns
(0.595 ns slow, 0.476 ns typical). Slew and capacitance are now repaired
with a 20% margin (``SLEW_MARGIN``, ``CAP_MARGIN``), and the hold margin is
raised from 0.06 to 0.1 ns for the one ADC pin register that missed by
3 ps. Route 2 is the same flow from the clock tree on with these settings.

The drc marker lies between the bottom edge of the bin history's H0 and the
row below it. H0's bottom edge is 2.2 um above that row, off the row grid,
and the row's n-well faces the macro's, 1.57 um apart where 1.8 um is
needed. The other macros meet rows whose n-well faces away. The floorplan
now cuts the rows for one row height above and below every macro
(``cut_rows -halo_width_y 3.78``), which leaves at least 5.96 um under H0.
That change was checked through floorplan and placement only, and is not
in either routed database.

The one clock pin over 150 ps at the typical corner is a leaf of the FFT
tree that global route takes round the F2 and F3 row. It is not repaired
yet.

``rtl`` compares the netlist with the RTL register by register and found
460 registers without a partner of the same name, mostly in the FSK lanes
(``g_lane[*].u_lane.count``, ``decisions``, ``magnitudes``), and two inputs
of H1. Equivalence of the final netlist with the synthesized one passes, so
the difference lies between synthesis and the RTL. It is not caused by the
layout and is open. The ``record`` check needs a run with ``--record``,
whose row is committed in ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at 8.68 ns (ns)
     - 0.154
   * - hold slack (ns)
     - -0.003
   * - clock latency / skew / port skew (ns)
     - 2.474 / 0.588 / 0.238
   * - power, sustained workload (mW)
     - 60.9, of which 37.7 in the clock network
   * - static drop, VDD and VSS
     - 1.7 mV (0.14%)
   * - placed cells / cell area (um2) / utilization
     - 61,053 / 930,266 / 54.8%
   * - signal wire length (um) / vias
     - 3,398,394 / 384,024
