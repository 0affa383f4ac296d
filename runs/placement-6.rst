Placement-6: revision B's repeater chain to u_mixer.sum[8]
==========================================================

Release 2.0's revision B meets 8.333 ns by 0.063 ns on the path from
``u_mixer.step[3]`` to ``u_mixer.sum[8]``, which carries 21 consecutive
``sg13g2_buf_1`` (``rebuffer26619`` to ``rebuffer26599``, 2.992 ns). This
run traces the path on release 2.0's databases (``base/3_place.odb``,
``base/5_1_grt.odb``, ``revb/6_final.odb``), tries a change to the scan
stitching up to global routing, and adds a check for such chains.

Where the path's cells lie
--------------------------

Positions in ``revb/6_final.odb``, timed with ``revb/6_final.spef`` at the
slow corner:

.. list-table::
   :header-rows: 1

   * - part of the path
     - cells
     - place (um)
     - delay
   * - ``u_mixer.step[3]`` and its buffer ``place23280``
     - 2
     - (937, 754)
     - 0.18 ns into a net of 525 um
   * - multiplier and adder, ``_61683_`` to ``_62249_``
     - 19
     - x 523 to 566, y 569 to 641
     - 3.80 ns
   * - ``rebuffer26619`` to ``rebuffer26599``
     - 21
     - x 495 to 549, y 554 to 592
     - 2.99 ns
   * - ``_63301_``, ``_63304_``, ``u_mixer.sum[8]``
     - 3
     - (499 to 521, 569 to 573)
     - 0.26 ns

Only the startpoint lies far from the rest. The chain starts at
``_62249_`` (523, 569) and ends at ``_63301_`` (521, 573), 6 um apart, so
it crosses no distance: it is delay. ``base/5_1_grt.odb`` holds three such
chains, all inside the input cone of ``u_mixer.sum[8]``:

.. list-table::
   :header-rows: 1

   * - chain
     - cells
     - from, to
     - box of the cells
     - ends apart
   * - ``rebuffer26531`` .. ``rebuffer26508``
     - 24
     - ``_62177_``, ``_63301_/B``
     - 23 x 23 um
     - 22 um
   * - ``rebuffer26619`` .. ``rebuffer26599``
     - 21
     - ``_62249_``, ``_63301_/A``
     - 45 x 34 um
     - 6 um
   * - ``rebuffer26571`` .. ``rebuffer26553``
     - 19
     - ``_62250_``, ``_63302_/A``
     - 36 x 34 um
     - 25 um

Each driver, ``_62177_``, ``_62249_`` and ``_62250_``, also feeds the
accumulator's carry towards ``sum[9]`` to ``sum[23]``. The global-route
stage's setup repair started at -0.900 ns on ``u_mixer.sum[23]`` and took
sum[8]'s inputs off the carry nets one ``sg13g2_buf_1`` at a time, each new
buffer in front of the last (the numbers rise towards the driver), until
sum[8] itself was the worst endpoint (-0.135 ns, 171 buffers in all). The
chain is slack that the repair spent, not repeaters over a long wire.

What pulls the startpoint away
------------------------------

The scan chains were stitched on the placement without pins
(``POST_GLOBAL_PLACE_SKIP_IO_TCL``), where the mixer's registers had their
centre at (1,273, 729) um, among the dechirper's and the FFT's. The final
placement moved them to (572, 710), and the scan nets, each a wire between
two units, then pulled single registers back east:

.. list-table::
   :header-rows: 1

   * - scan link in ``base/3_place.odb``
     - length
   * - ``u_dechirp.count_seen[31]`` to ``u_mixer.step[1]``
     - 1,169 um
   * - ``u_dechirp.count_seen[12]`` to ``u_mixer.step[2]``
     - 1,130 um
   * - ``u_mixer.step[2]`` to ``u_dechirp.job_end_index[31]``
     - 824 um
   * - ``u_dechirp.job_end_index[7]`` to ``u_mixer.step[3]``
     - 575 um
   * - ``u_mixer.out_valid`` to ``u_dechirp.job_end_index[8]``
     - 454 um

``u_mixer.step[3]`` and ``u_mixer.out_valid`` lie side by side at x = 937
um, between their scan neighbours near x = 1,400 um, the channel filter's
loads of ``mix_valid`` and the mixer's logic near x = 540 um.
``runs/placement-6.png`` shows it (``make path-picture`` on release 2.0's
``base/5_1_grt.odb``): the path's logic in yellow, its repeaters in green,
the mixer's other registers in red, the scan neighbours of the path's two
flops in magenta, and rulers for each hop over 100 um and each scan link
of the two flops.

The change: chains ordered on the final placement
--------------------------------------------------

``flow/global_place_post.tcl`` now stitches the chains after the final
global placement, and ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` is no longer set.
Run placement-6 placed release 2.0's floorplan database
(``base/2_floorplan.odb``, copied) in the flow variant ``scanfix`` with
``do-place``, ``do-cts`` and ``do-grt`` at 2 threads; release 2.0 ran at 8.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - ``scanfix``
   * - scan links, total length
     - 308,887 um
     - 272,165 um
   * - scan links over 200 um
     - 239
     - 43
   * - ``u_mixer.step[3]``, placed
     - (937, 754), 400 um from its logic
     - (249, 1,019), among the mixer's registers
   * - worst setup slack after the tree (flow's view)
     - +0.080 ns (``u_replay.read_bank[0]``)
     - -0.017 ns (``u_mixer.sum[23]``)
   * - global-route repair, start and end
     - -0.900 ns, -0.135 ns, 171 buffers
     - -0.916 ns, -0.162 ns, 235 buffers
   * - worst setup slack, ``5_grt_timing.txt``
     - -0.419 ns
     - -0.424 ns
   * - ``make repeater-chains`` on ``5_1_grt.odb``
     - FAIL, 3.123 ns (24 cells) to ``u_mixer.sum[8]``
     - FAIL, 3.549 ns (30 cells) to ``u_mixer.sum[4]``

The change takes the pull off the mixer's registers, but it does not
remove the chains: in ``scanfix`` the repair strung 30, 25, 14, 11, 11 and
8 buffers, each run inside a box of at most 25 x 26 um, five of them in
the input cones of the mixer's sum bits (``sum[4]``, ``sum[14]``,
``sum[16]`` and ``sum[18]`` among them) and one on
``g_lane[0].u_lane.phase[11]``. The 43 long links that remain include
``u_power.fe_enable`` (1,289 um), which ``flow/clock_root.tcl`` moves to
the clock root after the chains are stitched. Not run with the change:
detailed routing, the ECO stages and sign-off.

Why the accumulator needs repair
--------------------------------

After the tree, ``scanfix``'s worst path runs from ``u_mixer.step[0]``
through the factor multiplexers, the 12 x 12 multiplier and the 24-bit
carry chain of ``sum <= base + product`` to ``u_mixer.sum[23]``: 43 cells
after the register and 7.3 ns at the slow corner, in one cycle of 8.333
ns. On global-route parasitics the mixer loses 0.9 ns or more in both
runs, and the
stage's repair, which sizes what it can and then buffers side loads, is
what builds the chains. The remedy lies in the mixer's RTL
(``rtl/pdet_mixer.sv``): a register on ``product``, with ``base``, the
accumulate enable, the capture of ``out_i`` and ``out_valid`` taken from
``step`` one cycle later, splits the path between the multiplier and the
24-bit add, whose carry chain alone takes about 2.7 ns on this path, at
one more cycle of latency through the mixer. The change was not made or
simulated here. The four products of a sample still take four cycles on the one
multiplier.

Removing the chains after the global-route repair
-------------------------------------------------

``remove_rebuffer_chains`` (``flow/procs.tcl``) on release 2.0's
``base/5_1_grt.odb``, followed by ``repair_timing -setup -skip_buffering``,
took out 75 cells and left the worst slack at -15.349 ns, then -3.724 ns
after repair. The removal keeps the removed buffers' global routes on the
merged nets: the net of ``_62250_`` came back with 1,405 route guides and
0.786 pF of wire inside a box of 44 x 43 um, where a fresh global route of
``base/4_cts.odb`` gives the same net 4 fF. Run route-9's "long nets"
after such a removal are this artefact. A removal at this stage would have
to route the merged nets afresh, which was not tried.

The check
---------

``make repeater-chains`` (``scripts/repeater_chains.tcl``) times a routed
database with its extracted wires (``REPEATER_SPEF``, capacitance times
1.12) or a global-route database with its own routes (``REPEATER_SPEF=``),
at the slow corner in functional mode at the flow period. It takes up to
four paths to every endpoint whose slack lies within 5% of the period of
the worst, finds the longest run of consecutive buffers and inverters on
each, from the output of the cell before the run to the output of its last
repeater, and fails when a run exceeds 1 ns or when it cannot time the
database. On release 2.0's ``revb/6_final.odb`` and ``6_final.spef``:

.. code-block:: text

   worst slack 0.063 ns, paths to 0.480 ns (5% of the period): 10 paths to 3 endpoints
   REPEATER CHAINS FAIL longest 2.992 ns (21 cells, rebuffer26619 .. rebuffer26599) to u_mixer.sum[8]$_DFFE_PP_/D, 4 of 10 paths over 1.000 ns

The three endpoints are ``u_mixer.sum[8]``, ``u_mixer.sum[23]`` and
``u_replay.read_bank[0]``; the last two carry runs of at most 0.597 ns.
