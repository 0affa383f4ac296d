Power-1: where release 2.0's power goes
=======================================

The power table (``make power-table``, ``doc/implementation.rst``, Power by
unit) was run on release 2.0's revision A database, with the typical-corner
SPEF of its sign-off and the two activity windows that its own idle-power
check had left, before any change of the RTL. The scripts are those of
commit ``2117caf``; the database and windows are those of
``runs/release-2.0.rst``.

.. code-block:: text

   make power-table DFT_DB=.../reva/6_final.odb POWER_SPEF=.../signoff/jessore_pdet/parasitics/typ_1p20V_25C.spef \
     POWER_OUT=.../own_checks/a/idle_power POWER_TABLE_RUN=release-2.0 DFT_THREADS=2
   power table: 171494 instances, workload 60.841 mW, idle 4.466 mW, 174 register groups, 49152 cycles

The sum of the rows equals ``report_power``'s total (60.841 mW, of which
37.119 clock network, 20.578 sequential, 2.774 combinational and 0.370
SRAMs). The full tables are in ``doc/power_release_2.0.rst``.

Clock tree
----------

Sixty-one percent of the workload power is the clock network, and 34.2 mW
of it is drawn by 1,635 ``sg13g2_buf_16``. The tree builder was given no
buffer list, and its log names ``sg13g2_buf_16`` as root, sink and
characterization buffer (CTS-0050, CTS-0051, CTS-0049), so every buffer of
the tree, including the leaves that drive eight clock pins each, is the
largest buffer of the library. The same buffers make up the clock trunk,
which is 2.86 of the 4.47 mW in idle.

The tree stage was run again on release 2.0's placed database
(``3_place.odb`` of the release build) with three buffer lists, 4 threads,
and each tree database was read with the workload window and placement
parasitics. Nothing else changed.

.. list-table:: Tree stage on release 2.0's placement, workload window, placement parasitics (mW)
   :header-rows: 1

   * - buffers
     - clock network
     - trunk
     - total
     - slow setup / hold at 8.333 ns (ns)
     - SRAM lead, slow (ns)
   * - none given (``sg13g2_buf_16``)
     - 32.15
     - 2.35
     - 55.90
     - +0.080 / +0.255
     - 0.72 to 0.90
   * - ``buf_2/4/8``, root ``buf_8``, leaves ``buf_4``
     - 14.57
     - 1.37
     - 38.32
     - +0.045 / +0.249
     - 0.73 to 0.94
   * - ``buf_2/4``, root ``buf_8``, leaves ``buf_4``
     - 11.10
     - 1.02
     - 34.86
     - +0.071 / +0.222
     - 0.76 to 0.99

Every SRAM lead stayed inside its window at both corners in the three
runs. The last list is taken (``flow/config.mk``, ``CTS_ARGS``). Its slow
leads come within 0.02 ns of the window's upper bound, so the lead is
watched in the runs that follow.

Registers
---------

Sequential power is mostly the flops' own clock pins: a flop behind an open
gate draws about 5.1 uW at 8.68 ns even when its output never changes (the
128 bits of ``u_dsss.history``, for example). Clock gating is therefore
what cuts the 20.6 mW of sequential power, and with it the part of the
tree below each closed gate. In the workload window every gate but the
event arbiter's and the register file's is open in every cycle.

The always-clocked registers draw 0.84 mW in idle. The largest groups are
the replay request registers and the queue entry behind them
(``u_replay.req_start``, ``req_count``, ``older_start``, ``older_count``,
88 bits, 0.44 mW) and the ADC pin registers (``u_agc.out_i``, ``out_q``,
24 bits, 0.12 mW), all of which load far less often than once a cycle.

The check fails when an input is missing:

.. code-block:: text

   make power-table POWER_OUT=/nonexistent
   POWER TABLE FAIL: missing /nonexistent/workload.vcd (run make idle-power first)
