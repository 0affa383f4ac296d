Jessore-PDET interface
======================

This document specifies what is seen at the ports and registers of ``jessore_pdet``. The algorithms behind the detectors are in :doc:`specification`.

Ports
-----

Every input and output is registered next to its pin, except ``evt_ready`` and ``rpl_ready``, which drive the load enable of the port's output stage directly (two entries on ``evt_*``, four words on ``rpl_*``, so that a stream runs at one word a cycle while ``rpl_ready`` is high). A valid/ready transfer takes place at a rising edge of ``clk`` at which both are high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115.2 MHz (120 MHz in revision B)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 12
     - ``clk``
     - ADC sample, two's complement
   * - ``adc_strobe``
     - in
     - 1
     - ``clk``
     - sample valid, at most once every 12 cycles
   * - ``agc_gain``
     - out
     - 6
     - ``clk``
     - gain code in steps of 0.25 dB
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - ``clk``
     - event record handshake
   * - ``evt_data``
     - out
     - 64
     - ``clk``
     - event record
   * - ``rpl_req_valid``, ``rpl_req_ready``
     - in, out
     - 1
     - ``clk``
     - replay request handshake
   * - ``rpl_req_start``
     - in
     - 32
     - ``clk``
     - index of the first channel sample
   * - ``rpl_req_count``
     - in
     - 12
     - ``clk``
     - number of samples, 1 to 2,048
   * - ``rpl_valid``, ``rpl_ready``
     - out, in
     - 1
     - ``clk``
     - replay stream handshake
   * - ``rpl_data``
     - out
     - 32
     - ``clk``
     - channel sample ``{I, Q}``
   * - ``rpl_last``
     - out
     - 1
     - ``clk``
     - last word of a stream
   * - ``rpl_err``
     - out
     - 1
     - ``clk``
     - the stream ended on an error, only beside ``rpl_last``
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB3 control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_pclk``
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controller
     - scan shift enable and test mode, 0 in functional operation (:doc:`specification`, Scan)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - both
     - chains 0 to 7 on ``clk``, chain 8 on ``apb_pclk``

ADC and AGC
-----------

A sample is taken at every rising edge of ``clk`` at which ``adc_strobe`` is high. Strobes must be at least 12 cycles apart. A new gain code appears on ``agc_gain`` exactly seven cycles after the cycle in which its deciding sample was on the pins. Strobes during a core reset are ignored.

Event records
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - FSK (kind 1)
     - DSSS (kind 2)
     - chirp (kind 3)
   * - 63:60
     - 1
     - 2
     - 3
   * - 59:56
     - lane
     - phase
     - SF - 7
   * - 55:41
     - 0
     - 0
     - peak magnitude, bits 16:2
   * - 40:32
     - error count (bits 39:32)
     - match count (bits 39:32)
     - strongest bin
   * - 31:0
     - channel sample index
     - channel sample index
     - index of the window's last sample

Unused bits are 0. ``evt_valid`` stays high until the record is taken. Records of one lane, and those of the DSSS correlator, leave in the order of detection. Chirp records of one SF leave in the order of their windows. The order between SFs is free. Records that different detectors make in the same cycle leave in source order (lanes by number, then DSSS, then chirp). When the FIFO is full the newest record of a detector is dropped, as described in :doc:`specification`, and ``STATUS.evt_overflow`` and ``EVT_DROPS`` show the loss.

Sample replay
-------------

A request names the absolute index of its first channel sample (``rpl_req_start``) and the number of samples (``rpl_req_count``). Indices and comparisons are modulo 2^32. The controller answers every accepted request with one stream, in order of acceptance. Let ``d = rpl_req_start - write_count`` at the time the request is taken up. After a core reset the ring holds only the samples written since, so until 2,048 samples have been written a start with ``d < -write_count`` is not held. Once the ring has filled, the count may wrap past 2^32 and the comparison stays modulo 2^32.

.. list-table::
   :header-rows: 1

   * - request
     - answer
   * - ``rpl_req_count`` is 0 or above 2,048
     - one word with ``rpl_last`` and ``rpl_err`` and data 0
   * - ``-2048 <= d < 0`` (held)
     - the samples in order
   * - ``0 <= d < 2048`` (not yet written)
     - the samples in order, each as soon as it is written
   * - any other ``d`` (overwritten, or more than 2,048 ahead, as after a core reset)
     - one word with ``rpl_last`` and ``rpl_err`` and data 0

``rpl_last`` marks the last word. If the writer overwrites a sample before it has been read, the stream ends at that sample with a word carrying ``rpl_last``, ``rpl_err`` and data 0, and the rest of the request is dropped. A sample that has been read is delivered even if it is overwritten while it waits in the output stage.

The request registers are always clocked. A valid request opens the replay controller's clock gate while no request waits in the queue, and ``rpl_req_ready`` is low while that gate is closed, while the core is in reset, and while the two-entry request queue is not empty. A request leaves the queue when the controller takes it up, so a request can be accepted while the stream before it runs. It rises two edges after the controller has requested its clock and falls for at least one edge after every transfer. Requests accepted before ``rpl_req_ready`` falls wait in the queue, so no accepted request is lost.

The gate also closes while the stream being answered waits for a sample that is not yet written and none of its words is in flight or held in the output stage (``rpl_valid`` low). A request queued behind a waiting stream does not hold the gate open. The ring write of each sample opens the gate a cycle before the controller needs it, so a waiting stream delivers the sample at the same edge as with the gate open, and a queued request is taken up once the stream before it has put its last word in the output stage. A stream that waits with a word held keeps the gate open, so ``rpl_ready`` may rise at any time during the wait and each word is still taken exactly once. Acceptance, order and the words of every stream do not depend on the gate.

A sample is written, and counted in ``write_count``, at the edge after the channel filter delivers it. Bank priority is sample write, then dechirper, then replay port, so a stream can stall for up to 9 channel samples while chirp windows load.

APB
---

The slave follows APB3. Every access takes at least one wait state while it crosses to the core through a four-phase request/acknowledge handshake. ``apb_pslverr`` is raised, with read data 0, for an address that holds no register or is not word-aligned, a write to a read-only register, a table access while chirp detection is enabled, and any access during or across a core reset. Such an access changes nothing. An access that is open when ``rst_n`` falls may still end normally if ``apb_pready`` rises at one of the first two ``apb_pclk`` edges after ``rst_n`` falls, so the transfer completes at the third at the latest. That access was performed before the reset, and a read returns the register's value then. At 40 MHz a register access takes 7 ``apb_pclk`` cycles including the setup phase, or 8 when a synchronizer resolves late. A slower ``apb_pclk`` can take one cycle less. A ``TABLE``, ``HIST0`` or ``HIST1`` word takes one cycle more when its memory is free, and longer when it is not (Requests that meet). The APB side learns of the end of a core reset through a synchronizer, so accesses in about the first 100 ns after ``rst_n`` rises still end with ``apb_pslverr``.

Registers
---------

All registers are 32 bits wide. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50444554
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [5:0] lane enable (bits of lanes at ``LANES`` and above read as 0), [8] DSSS enable, [12:10] chirp enable for SF7, SF8, SF9, [14:13] chirp decimation (0: D = 1, 1: D = 2, 2 and 3: D = 4, changed only while chirp detection is disabled), [16] AGC manual
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - [0] core_reset (sticky, APB domain), [1] evt_overflow (sticky, clearing it also clears ``EVT_DROPS``), [2] chirp_missed (sticky)
   * - 0x00C
     - ``EVT_DROPS``
     - RO
     - 0
     - [15:0] records dropped, saturating
   * - 0x010
     - ``NCO_INC``
     - RW
     - 0
     - [15:0] mixer phase step a sample
   * - 0x014
     - ``AGC_CFG``
     - RW
     - 0x400
     - [15:0] frame length in samples, [21:16] manual gain
   * - 0x018
     - ``DSSS_CFG``
     - RW
     - 0x1C00
     - [1:0] rate (S - 1), [13:8] match threshold
   * - 0x01C
     - ``DSSS_CODE``
     - RW
     - 0
     - expected chip-period signs, first in bit 31
   * - 0x020
     - ``CHIRP_CFG``
     - RW
     - 0x420
     - [7:0] peak threshold (ratio times 4), [11:8] repeats
   * - 0x100 + 0x20*k
     - ``LANEk_RATE``
     - RW
     - 0
     - [15:0] resampler step, [16] 4-FSK
   * - 0x104 + 0x20*k
     - ``LANEk_LEVEL``
     - RW
     - 0
     - [15:0] 4-FSK magnitude threshold
   * - 0x108 + 0x20*k
     - ``LANEk_SYNC``
     - RW
     - 0
     - sync word signs, first symbol in bit 31
   * - 0x10C + 0x20*k
     - ``LANEk_SYNC_MAG``
     - RW
     - 0
     - sync word magnitudes (4-FSK)
   * - 0x110 + 0x20*k
     - ``LANEk_MAXERR``
     - RW
     - 0
     - [5:0] largest error count that detects
   * - 0x400 + 4*k
     - ``TABLE[k]``
     - RW
     - not reset
     - twiddle and chirp table word k (0 to 255)
   * - 0x800 + 4*k
     - ``HIST0[k]``
     - RO
     - not reset
     - bin history H0 word k
   * - 0xC00 + 4*k
     - ``HIST1[k]``
     - RO
     - not reset
     - bin history H1 word k

Lane registers exist for lanes 0 to ``LANES - 1``. Addresses of lanes beyond that hold no register.

A detector's registers (``LANEk_*``, ``DSSS_CFG`` and ``DSSS_CODE``, ``CHIRP_CFG``) are written while it is disabled. After a write while it runs, its records are not specified until it is disabled and enabled again.

DSSS code
---------

For the preamble of the O-QPSK PHY, ``DSSS_CODE`` is 0xE077AE6C. The preamble repeats the chip sequence ``c0`` to ``c31`` = 11011001110000110101001000101110, ``c0`` first. Even chips are sent on I and odd chips on Q, each as a half-sine pulse two chip periods long, with Q one chip period behind I. In chip period ``k`` the carrier therefore turns a quarter circle, from the previous chip's axis to chip ``k``'s. The frequency in period ``k`` is positive when ``c(k)`` differs from ``c(k-1)`` for even ``k``, and when ``c(k)`` equals ``c(k-1)`` for odd ``k``, where ``c(-1)`` is ``c31`` of the preceding symbol. The result does not depend on which chip value is taken as positive.

Requests that meet
------------------

Ring write against the two readers
  The write always wins its bank. The dechirper and the replay port wait, and the read data is never older than the write of the same cycle would make it.

Window loads, FFT and APB on the table
  A window load wins, the FFT stalls. While chirp detection is enabled, table accesses are refused. After it is disabled, a table access waits while a window that started before the disable still reads the table, and that window uses the old words.

Peak finder and APB on the bin history
  The peak finder wins, and the APB read waits. The word read is the one held when the read is performed, so it may belong to a window that finished after the access began.

Detectors at the event arbiter
  One record a cycle is taken, lowest source first. See the event records above.

APB against the core's own updates
  A write of ``CTRL`` takes effect in the cycle in which the core performs it. A sticky status bit that a unit sets in the cycle in which the host clears it stays set, and a drop in that cycle is counted in the cleared ``EVT_DROPS``. ``EVT_DROPS`` reads the count at the time the core performs the read.

Replay requests against the request queue
  A request that is accepted is always answered. Requests are answered in order of acceptance, and a second request is taken up only after the previous stream's last word has been put in the output stage.
