Route-12: release 2.1 with antenna diodes at the srams
======================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone with
an empty ``build/`` and the lock beside it, from commit ``1974bcd``. It was
stopped once before global routing had written anything, when the antenna
diodes (``95e2333``) were ready, and went on from global routing at
``8d2b44a``; synthesis, floorplan, placement and the tree are ``1974bcd``'s,
whose inputs to those stages ``8d2b44a`` does not change. The first sign-off
of both revisions failed on one net (below); the ECO stages were mended
(``2c6b13e``) and the run went on from revision A's ECO stage.

.. image:: route-12.png

The picture is the base run's routed database.

Antennas
--------

The strict antenna check (``scripts/antenna_strict``, ``doc/verification.rst``,
Strict antenna check) was run by hand on two base runs' GDS, 4 threads each:

.. list-table:: Strict antenna check on the base run's GDS
   :header-rows: 1

   * - layout
     - diodes at the srams
     - gates at or over 200
     - over 220
     - worst
   * - the flow at ``1974bcd``, placed and routed again at 4 threads
     - none
     - 16
     - 4 (2 nets)
     - ``u_dechirp.u_table.u_macro``, 267.6 and 235.7 on Metal3 (two gates each)
   * - route-12
     - 2,670 at global route, 24 and 4 in the repair rounds
     - 2
     - 0
     - ``_59427_`` (``sg13g2_a21oi_1``), 200.1 on Metal3

The layout without diodes shows the two faults that the kit's deck passes,
at the chirp table's address pins, and five more SRAM gates between 201.5
and 212.1. With the diodes, no SRAM gate is at or over the limit, and one
standard-cell gate stands at 200.1, inside the allowed 220.

.. code-block:: text

   [INFO FLW-0970] grt: 2670 sram pins and sram-driven pins, 2670 antenna diodes added
   [INFO FLW-0970] route_1: 2670 sram pins and sram-driven pins, 24 antenna diodes added
   [INFO FLW-0970] route_2: 2670 sram pins and sram-driven pins, 4 antenna diodes added
   2670 pins, 4 without a diode of their own within 30.0 um; furthest diode 41.7 um

Base run
--------

.. list-table:: Base run at the flow period, 8.333 ns
   :header-rows: 1

   * - stage
     - slow setup / hold (ns)
     - fast hold (ns)
     - note
   * - global route
     - -0.099 / +0.115
     - +0.015
     - route-11: -0.099 / +0.115, +0.016
   * - detailed route, after the rounds
     - +0.255 / +0.083
     - +0.004
     - round 1: 269 cells, 459 nets, worst slew 105.9%; round 2: 27 cells, 46 nets, 83.9% (``u_replay.u_bank2.u_macro/A_ADDR[3]``)

Sign-off's layout checks on the base run (``make base-drc``): ``drc`` PASS,
3 of 3 items, 1,850 s.

First sign-off: one net with partial parasitics
-----------------------------------------------

Revision A's ECO stage added 18 hold buffers and took out one chain cell
(19 of 50,277 instances). Both sign-offs then failed one check:

.. code-block:: text

   SIGNOFF FAIL jessore_pdet (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL jessore_pdet_b (not signed off): 29 passed; failed: parasitics; not applicable: rebuilt, levels, faults, record
   fail slow_1p08V_125C: 1 of 47555 loaded nets have no or partial parasitics (unrouted or open?): net832

``net832`` is a tie net: one ``sg13g2_tielo``, eight input pins of
``u_fft.u_store3.u_macro`` (bits 4 and 5 of ``A_DIN``, ``A_BIST_DIN``,
``B_BIST_DIN`` and ``B_BIST_BM``) and their eight diodes. Its wire joins
every pin in the DEF, and sign-off's ``lvs`` passed, but the extraction
gave two trees, one from the tie cell with the bit-4 pins and one from a
diode with the bit-5 pins. The same net failed the own check
``electrical-margin`` and the SPEF views in both revisions. In that
attempt the own checks ``antenna-strict`` and its self-test also failed,
because the deck writes a relative report path beside its input.

``2c6b13e`` mends both: the ECO stages route again every net of the source
database whose parasitics are partial, and extract the routed result from
a copy to route again any net still partial; the antenna script makes its
folder absolute. In the second attempt revision A's stage read:

.. code-block:: text

   [INFO FLW-0984] source database: 1 nets with partial parasitics: net832
   [INFO FLW-0982] ECO: 38 nets to route again
   [INFO FLW-0985] routed ECO, check 1: 0 nets with partial parasitics:

Second sign-off
---------------

Revision A's stage again added 18 hold buffers and took out one chain cell
(19 of 50,277 instances).

.. code-block:: text

   SIGNOFF PASS jessore_pdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns 0.419889    hold_slack_ns 0.042219 (fast)    port_skew_ns 0.358    power_mw 10.201
   mutants all 29 of 30 caught, control 19 of 20    parasitics 0 of 47555 nets partial, each corner
   placed_cells 50283    drc 3 of 3 items, 1742 s

Revision A passed with ``--record``, which renewed its rows of
``runs/signoff.csv``.

Revision B's stage found no net with partial parasitics, added 1 cell and
resized 6 (7 of 50,294 instances, 0.014%).

.. code-block:: text

   SIGNOFF PASS jessore_pdet_b: 30 passed; not applicable: rebuilt, levels, faults, record
   setup_slack_ns 0.312739    hold_slack_ns 0.042852 (fast)    port_skew_ns 0.356    power_mw 10.639
   frozen: logic, pins, pin_order, outline, clock_tree 0 changes each    eco_changed_pct 0.0179
   mutants all 29 of 30 caught, control 17 of 20

Both sign-offs ran with ``--record``; ``runs/signoff.csv`` is this run's.
The strict antenna check on revision A's GDS, run by hand while revision
B's sign-off ran, passed with the same two gates of ``_59427_`` at 200.1 as
the base run and no SRAM gate at or over 200.

Own checks of the second attempt (``scripts/own_checks.sh``), both
revisions, from ``build/own_checks/a/verdicts.txt`` and
``build/own_checks/b/verdicts.txt`` of the run:

.. code-block:: text

   b floorplan PASS utilization 51.5% (52% +- 2, 50.0 to 54.0%)
   b sram-offset PASS 22 leads, 0.28 to 0.92 ns
   b timing-func PASS 8.333 ns: slow setup 0.313 hold 0.116 typ setup 1.707 hold 0.086 fast setup 2.481 hold 0.043
   b timing-shift PASS 20.0 ns: slow setup 6.146 hold 0.116 typ setup 7.540 hold 0.086 fast setup 8.315 hold 0.043
   b timing-selftest PASS fails at 6 ns, as it must: slow setup -1.866 hold 0.116
   b electrical-margin PASS worst slew 83.9% (u_replay.u_bank2.u_macro/A_ADDR[3], slow), worst cap 73.6% (u_peak.u_hist0.u_macro/A_DOUT[12], slow)
   b electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   b scan-shift PASS 9 chains, scan flops 5477, in chains 5477
   b scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   b idle-power FAIL idle over workload, standard cells: 15.7% (limit 15%) waiting over workload, standard cells: 15.6% (limit 15%)
   b netlist-benches-routed PASS NETLIST BENCHES PASS: 13 of 13 runs on .../revb/6_final.odb
   b netlist-benches-selftest PASS
   b antenna-strict PASS ANTENNA STRICT PASS: 2 gates at or over a limit (10 items), 0 over 110% of it, 0 items of other rules
   b antenna-strict-selftest PASS ANTENNA STRICT SELFTEST PASS: a bare wire and a diode joined above Metal3 fail, a diode joined by Metal1 passes
   a floorplan PASS utilization 51.5% (52% +- 2, 50.0 to 54.0%)
   a sram-offset PASS 22 leads, 0.28 to 0.92 ns
   a timing-func PASS 8.68 ns: slow setup 0.420 hold 0.116 typ setup 1.846 hold 0.084 fast setup 2.635 hold 0.042
   a timing-shift PASS 20.0 ns: slow setup 6.080 hold 0.116 typ setup 7.506 hold 0.084 fast setup 8.295 hold 0.042
   a timing-selftest PASS fails at 6 ns, as it must: slow setup -2.053 hold 0.116
   a electrical-margin PASS worst slew 83.9% (u_replay.u_bank2.u_macro/A_ADDR[3], slow), worst cap 73.6% (u_peak.u_hist0.u_macro/A_DOUT[12], slow)
   a electrical-margin-selftest PASS electrical margin selftest: the check failed on both, as it must
   a scan-shift PASS 9 chains, scan flops 5477, in chains 5477
   a scan-shift-selftest PASS scan shift selftest: the check failed on chain 4 alone, as it must
   a idle-power FAIL idle over workload, standard cells: 15.7% (limit 15%) waiting over workload, standard cells: 15.6% (limit 15%)
   a netlist-benches-routed PASS NETLIST BENCHES PASS: 13 of 13 runs on .../reva/6_final.odb
   a netlist-benches-synthesized PASS NETLIST BENCHES PASS: 13 of 13 runs on .../base/1_2_yosys.v
   a netlist-benches-selftest PASS NETLIST BENCHES SELFTEST PASS: the port bench fails on the netlist with agc_gain[0] and [3] swapped, as it must
   a antenna-strict PASS ANTENNA STRICT PASS: 2 gates at or over a limit (10 items), 0 over 110% of it, 0 items of other rules
   a antenna-strict-selftest PASS ANTENNA STRICT SELFTEST PASS: a bare wire and a diode joined above Metal3 fail, a diode joined by Metal1 passes

Every own check passed on both revisions except ``idle-power``. In both
revisions the two gates at or over 200 are the two gates of ``_59427_``
(``sg13g2_a21oi_1``) at 200.1 on Metal3 to TopMetal2, the same as on the
base run; no SRAM gate is at or over 200. Idle power is over the 15% limit
on both revisions, so the run's summary would end RELEASE CHECKS FAIL, as
in route-11.

The hand-off views were not completed. Both revisions' view builds
(``make -j2 views``) had written their GDS and were writing the LEF
abstract when the run was stopped; no view was read back, and the views'
self-test did not run in this attempt. No summary of the verdicts was
written.
