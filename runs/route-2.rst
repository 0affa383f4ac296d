Route 2: repair margins
=======================

Route 2 reruns the flow from the clock tree on the same placement, with
slew and capacitance repaired at a 20% margin and hold at 0.1 ns, after the
electrical and hold misses of sign-off 1. The floorplan's row cut under
the macros came later and is not in this database.

.. code-block:: text

   4_1_cts   [INFO RSZ-0034] Found 103 slew violations.
             [INFO RSZ-0036] Found 38 capacitance violations.
             [INFO RSZ-0038] Inserted 132 buffers in 129 nets.
             [INFO RSZ-0032] Inserted 548 hold buffers.
   5_1_grt   [INFO RSZ-0034] Found 68 slew violations.
             [INFO RSZ-0032] Inserted 110 hold buffers.
             [INFO GRT-0015] Inserted 132 diodes.
   5_2_route [INFO DRT-0199]   Number of violations = 11627.
             ...
             [INFO DRT-0199]   Number of violations = 0.
             [INFO GRT-0015] Inserted 18 diodes.
             [INFO ANT-0002] Found 0 net violations.

Global route again had no overflow (Metal2 44.5%, Metal3 51.2%, Metal4
11.5%, Metal5 16.0%), and detailed routing converged in 19 minutes on 7
threads.

The margins cleared hold and the SRAM pin limits, and cut the slew misses
at the slow corner from 173 to 78 pins. The rest are long nets whose
extracted capacitance at the slow corner exceeds the flow's estimate by
more than the margin. The worst is the ``rpl_req_ready`` output: its output
buffer sits in the middle band at (2178, 847) um and drives about 400 um of
wire round the corner of R3 to the pin at the replay channel's mouth
(1.497 ns, limit 1.0 ns).
One SRAM output (``u_replay.u_bank2`` ``A_DOUT[10]``) loads 64.5 fF
against 64 fF.

.. list-table:: Routed, extracted parasitics, flow's own extraction
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - setup WNS slow, func, 8.333 ns (ns)
     - 0.157
     - 0.192
   * - setup WNS slow, func, 8.68 ns (ns)
     - 0.331
     - 0.365
   * - setup WNS fast, func, 8.333 ns (ns)
     - 2.340
     - 2.348
   * - hold WNS slow / fast (ns)
     - 0.042 / -0.018
     - 0.125 / 0.017
   * - setup WNS slow, shift, 20 ns (ns)
     - 5.991
     - 6.025
   * - SRAM lead slow (ns)
     - 0.64 to 0.95
     - 0.63 to 0.95
   * - SRAM lead fast (ns)
     - 0.28 to 0.40
     - 0.29 to 0.41
   * - sign-off slew misses, slow (pins)
     - 173
     - 78
   * - sign-off capacitance misses, slow (pins)
     - 9
     - 1
   * - router violations / antenna violations
     - 0 / 0
     - 0 / 0
   * - placed cells / cell area (um2) / utilization
     - 61,053 / 930,266 / 54.8%
     - 61,495 / 938,067 / 55.1%

The worst paths of each mode and corner are in ``6_timing_MODE_PERIOD.txt``
of the flow's reports (``make routed-timing``). In func mode at 8.333 ns
the worst setup path at the slow corner runs from ``rpl_ready`` to
``u_replay.read_bank[3]`` (0.192 ns), and the worst hold path at the fast
corner from ``rpl_req_count[2]`` to ``u_replay.req_count[2]`` (0.017 ns).
In sign-off 1 the hold miss was ``adc_q[8]`` to ``u_agc.out_q[8]``.

Not checked
-----------

The clock pin of ``u_fft.bin_last`` still has 176.9 ps of slew at the
typical corner (limit 150 ps), the row cut under H0 has not been routed,
and the SRAM input pins were not given antenna diodes beyond what the
router's own check asks for.

Sign-off on route 2
-------------------

The whole sign-off run was repeated on this database (39 minutes on 8
jobs). Slack now passes in both modes at every corner (setup 0.204 ns at
8.68 ns, hold 0.024 ns, on sign-off's own extraction), power in the
sustained workload is 60.9 mW, and the static drop is 1.65 mV on VDD and
1.67 mV on VSS (0.14%) with the chip's feed points at a 75.6 um pitch.
Still failing:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 78 pins over; worst rpl_req_ready 1.497 ns (at most 1)
                      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_replay.u_bank2.u_macro/A_DOUT[10] 64.5 fF (at most 64)
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 176.91 ps (at most 150), u_fft.bin_last$_DFF_PN0_/CLK; 1 of 5747 pins over
   FAIL  rtl          fail registers: 461 of 5793 registers' next states differ from the RTL
   FAIL  drc          rule/NW.b1 under H0, as in sign-off 1 (the row cut is not in this database)
   ERROR record       runs/signoff.csv has no row for jessore_pdet
   SIGNOFF FAIL jessore_pdet (not signed off): 25 passed; failed: rtl, drc, clocks, electrical, record
