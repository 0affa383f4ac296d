Placement-4: the release 2.0 RTL placed and through the clock tree
==================================================================

Run placement-4 takes the RTL of commit ``1210c99`` (one shared complex
multiplier, the event FIFO at 61 stored bits, the peak finder and the
replay queue trimmed) with shared ties through synthesis, an outline
measured from its own synthesis, placement and the clock tree, at 4 to 6
threads beside other work. Its outline became the frozen one of release
2.0. The locked testbench and the chirp bench pass on this RTL, as do
coverage and mutants (``signoff run ... --only
lock,design,bench,coverage,mutants``, 10 minutes at 5 threads):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 118 s
   PASS  bench        12 of 12 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 618 s
   all: 29 of 30 caught (3 others proved equivalent)
   control: 17 of 20 caught (1 others proved equivalent)

Cells by unit
-------------

``make unit-size`` on the new RTL, against run area-1 (release 1.1):

.. code-block:: text

   unit              cells  cell_area_um2  flops  (release 1.1: cells, flops)
   u_cmul            5809   61225.2        194    (-)
   u_dechirp         3917   52318.8        420    (8340, 547)
   u_fft             3024   49855.2        560    (10215, 880)
   u_event           3178   54682.2        641    (3372, 671)
   u_peak            3676   51374.9        444    (3708, 461)
   u_replay          2927   47582.7        538    (3011, 581)
   u_regs            2754   42988.3        498    (2734, 498)
   total             41417  594542.7       5479   (47525, 5822)

The multiplier, dechirper and FFT together fall from 18,555 to 12,750
cells. ``u_regs`` moves by 20 cells with no change of its RTL, which is the
spread of this count between runs.

Flat synthesis, as the flow places it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - placement-4
   * - cells without ABC's buffers
     - 44,722
     - 37,186
   * - their area (um2)
     - 645,595
     - 558,252
   * - flip-flops
     - 5,780
     - 5,467
   * - die (um)
     - 2,396.16 x 1,496.88
     - 2,287.68 x 1,428.84
   * - placed cells, SRAMs included
     - 57,838
     - 44,038
   * - placed standard-cell area (um2)
     - 833,815
     - 692,972
   * - tie cells
     - 5,656
     - 669
   * - setup after the tree and its repair, slow, 8.333 ns
     - +0.009 ns
     - +0.029 ns
   * - hold after the tree and its repair, fast
     - +0.093 ns
     - +0.091 ns

The growth from synthesis with scan to placement was 1.087, against the
1.09 that the outline assumed. The die falls by 9%, since the eleven SRAMs
(852,412 um2) hold their area. After the tree, before its repair, the slow
corner read -1.426 ns, on ``adc_strobe`` to the lane gate enables of
``u_power``, as in release 1.1; every path inside the core met. The
shared multiplier's flip-flops were placed at x = 640 um, y = 318 um on
average, at the west end of the FFT channel beside the table (367 to 784 um,
18 to 137 um).

Synthesis mapping
-----------------

Two settings were judged on the same RTL. ABC's speed script
(``ABC_AREA`` = 0) maps 35,798 cells of 593,443 um2 without buffers, 4%
fewer cells and 6% more area. Placed, it gave 44,483 cells and 744,240 um2,
more than the area script, and missed setup by 0.721 ns on 66 endpoints
(the channel filter's output registers), where the area script misses
only the port paths to the gate enables. It is not taken. Yosys's Booth
mapping of the remaining multipliers (``SYNTH_ARGS = -booth``) maps 37,029
cells of 555,869 um2, 157 cells (0.4%) fewer, which is within the spread
of the count between runs. The multipliers that it maps are small (the
AGC's six 7 x 6 and 6 x 6 squares, the filter's 14 x 10, the mixer's and
the peak finder's), and the equivalence proofs would have to decide its
Booth trees, so it is not taken either.

Three products
--------------

A variant of ``pdet_cmul`` that forms the complex product from three real
products (``p1 = xr wr``, ``p2 = xi wi``, ``p3 = (xr + xi)(wr - wi)``,
registered pre-adder sums) passes the locked testbench, and is 365 cells
smaller with the hierarchy kept but 176 cells larger flat (48,248 cells
with ABC's buffers, against 48,072 for the four-product multiplier without
the changes to the event, peak and replay units). Only the Booth rows get fewer, the
compression tree stays about as large, and the pre-adder adds 36
flip-flops, so it is not taken and its placed timing was not run.

Idle ratio
----------

``make idle-power`` on this run's tree database, with placement
parasitics, first read 73.6% with negative workload power in some
branches. OpenSTA's VCD reader took the identifier of a testbench real
variable, ``#2$`` after the value ``r907031.356``, for a timestamp, so the
values after it in the first block were dated 2 ps and 8,355 constant pins
read a duty of 12.3. The script now drops real variables from the dump
before it is read (``scripts/idle_power/run.sh``). Release 1.1's
identifiers happened not to start with ``#``. Measured again:

.. list-table:: Idle power after the tree, typical corner, placement parasitics
   :header-rows: 1

   * - database
     - idle (mW)
     - workload window (mW)
     - ratio
   * - release 1.1, ``4_cts.odb``
     - 4.092
     - 57.361
     - 7.1%
   * - placement-4, ``4_cts.odb``
     - 4.100
     - 54.538
     - 7.5%

Idle power is the ``clk`` trunk with the gates' clock pins (3.58 mW) and
the ``apb_pclk`` branch (0.32 mW), which the recovery leaves as they were,
while the workload window falls by 5%. The ratio stays well under the 15%
limit (finding A3).

Not run here: routing and sign-off of this database.
