Area-1: cells by unit of the release 1.1 RTL
============================================

Run area-1 measures where the cells of release 1.1 (commit ``8962be1``) go,
before any change for area. ``make unit-size`` ran the flow's synthesis
with the hierarchy kept (variant ``units``, the same Liberty, ``ABC_AREA``
script and flip-flop rules as the base run) and counted every unit through
its submodules, then read the operators and registers of each unit from
Yosys's coarse netlist of the same RTL. Synthesis took 2 minutes at 4
threads. The table with its causes is in ``doc/implementation.rst``, Size
by unit.

.. code-block:: text

   unit              cells  cell_area_um2  flops  mux  xor   other  buffers  srams
   u_fft             10215  132674.5       880    45   2161  7119   530      4
   u_dechirp         8340   100033.6       547    33   1373  6384   616      1
   u_peak            3708   52005.0        461    51   393   2797   260      2
   u_event           3372   57676.4        671    280  19    2401   346      0
   u_replay          3011   49627.7        581    24   88    2309   207      4
   u_regs            2734   42974.5        498    0    0     2235   296      0
   total             47525  669500.3       5822   908  5503  35233  3284     11

   unit              register bits  array bits  multipliers  multiplier bits  adders  adder bits  mux bits
   u_fft             862            18          12           1152             9       162         461
   u_dechirp         413            136         0            0                44      557         1486
   u_event           159            512         0            0                5       32          101

The dechirper's Booth products are written out by hand, so Yosys counts them
as logic and mux bits rather than as multipliers. Five units are above 1.5
times their estimate: the FFT (2.04), the dechirper (4.17), the event
arbiter (3.37), the peak finder (2.47) and the replay controller (2.01); the
register file with its APB slave stands at 1.51 and the discriminator at
1.47. Together the units give 47,525 cells against the 29,700 of the
estimates (1.60 times).

From synthesis to placement
---------------------------

The flat netlist of release 1.1 holds 44,733 cells once ABC's 49,995
buffers are removed, and its placed database 57,838. Its floorplan and
placement logs give the difference:

.. code-block:: text

   [INFO RSZ-0042] Inserted 1309 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4356 tie sg13g2_tiehi instances.
   [INFO RSZ-0027] Inserted 132 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 146 sg13g2_buf_1 output buffers.
   [INFO RSZ-0034] Found 868 slew violations.
   [INFO RSZ-0035] Found 687 fanout violations.
   [INFO RSZ-0036] Found 82 capacitance violations.
   [INFO RSZ-0038] Inserted 5876 buffers in 1234 nets.

Every tied pin gets its own tie cell, so the reset pins of the flip-flops
without a reset (every flip-flop of the kit has one) and the SRAMs' BIST,
mask and delay pins account for 5,665 cells, 10% of the placed count. The
fanout limit of 8 accounts for most of the repair buffers: scan enable
alone reaches 5,774 flip-flops.

Not measured here: the placed count of a hierarchical netlist, and the
split of the repair buffers by net.
