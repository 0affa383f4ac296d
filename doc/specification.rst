Jessore-PDET specification
==========================

Jessore-PDET is the preamble detector of a sub-GHz smart-meter receiver. It takes 12-bit I/Q samples from the RF neighbour at up to 9.6 MS/s, returns a 6-bit AGC gain code, and searches the 1.2 MS/s channel for FSK sync words, an O-QPSK DSSS preamble and repeated chirps at once. Each detection leaves as a 64-bit event record. The last 2,048 channel samples are kept in a ring so that the demodulator can read them back.

The block is one flat level, ``jessore_pdet``, in IHP SG13G2. Revision A runs at 115.2 MHz. Revision B runs at 120 MHz and is reached by a timing ECO on the routed revision A database. Ports and registers are specified in :doc:`interface`. The reference model ``model/pdet_model.py`` implements this document bit for bit at the channel-sample, event-record and replay-word level.

RTL freeze
----------

The RTL of release 2.1 is frozen at commit ``3840411``. It recovers power with the function unchanged: each unit's clock gate follows the unit's own work, the front end's register groups that load once per sample have leaf gates, and the wide always-clocked registers have gates of their own. The reasons are the power table of release 2.0 (:doc:`implementation`, Power by unit) and findings P1 to P4 (:doc:`design_review`). The mixer's operands are registered one product ahead, with its outputs in the same cycles, because the path through its multiply and accumulate drew a 3.0 ns chain of repeaters in release 2.0's revision B (``runs/placement-6.rst``). The outline, SRAM places, pins and grid are release 2.0's, from the tables in ``flow/``. The power changes were first frozen at commit ``3cd2fb0``.

The freeze at ``3840411`` adds three mends of faults that release 2.0 also has, each shown by a failing run of the port bench (``tests/pdet_port_tb.sv``). The APB answer's read word and error flag have no reset, because the APB side can still take the answer for two of its edges after a core reset, and read 0 from the cleared word. A write of ``CTRL`` or ``AGC_CFG`` opens the front end's clock gate for the edge that loads ``agc_gain``, which otherwise waited for the next strobe. A chirp record waiting at its source is discarded when its SF is disabled. Release 2.1 is not signed off yet.

The RTL of release 2.0 is frozen at commit ``1210c99``. It recovers area with the function unchanged: one complex multiplier for the dechirper and the FFT, a narrower event FIFO and smaller peak finder and replay queue, for the units that the size table showed at two to four times their estimates (:doc:`implementation`, Size by unit) and for findings A1 to A3 (:doc:`design_review`). The outline that 52% utilization gives for its synthesized area is 2,287.68 x 1,428.84 um (3,268,729 um2 of die, 3,132,845 um2 of core, 1.601:1, run placement-4). From then on an RTL change needs a reason from a report, a review or a failing test. Release 2.0, built from commit ``55ece16`` with this RTL, is signed off in both revisions (``runs/release-2.0.rst``).

The RTL of release 1.1 was frozen at commit ``3d7266f``, with an outline of 2,396.16 x 1,496.88 um (3,586,764 um2), and release 1.1 is rebuilt from its commit ``8962be1``.

Data flow
---------

All datapath units run on ``clk``. ADC samples arrive at most once every 12 cycles, so the front end is time-multiplexed over those cycles. Decimation by 8 gives one channel sample every 96 cycles.

.. code-block:: text

   adc_* -> AGC -> mixer -> channel filter -+-> replay buffer -+-> replay port (rpl_*)
              |                             |                  +-> dechirper -> FFT -> peak finder -+
              +-> agc_gain                  +-> discriminator -+-> FSK lanes ------------------------+-> event arbiter (evt_*)
                                                               +-> DSSS correlator ------------------+

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - ADC input and AGC
     - ``pdet_agc``
     - pin registers, power and peak estimate, gain-step table, ``agc_gain``
   * - mixer
     - ``pdet_mixer``
     - NCO and complex multiply from the low IF to baseband
   * - channel filter
     - ``pdet_chan_filter``
     - 32-tap image-reject filter, decimation by 8, channel sample index
   * - discriminator
     - ``pdet_freq_disc``
     - phase difference of consecutive channel samples by CORDIC
   * - FSK lane
     - ``pdet_fsk_lane``
     - resampler, matched filter, timing recovery, slicer, sync correlator
   * - DSSS correlator
     - ``pdet_dsss_corr``
     - chip-sign correlation over four phases
   * - replay controller
     - ``pdet_replay``
     - ring writes, bank arbitration, replay port
   * - dechirper
     - ``pdet_dechirp``
     - window scheduler, window loads, downchirp multiply, table port
   * - complex multiplier
     - ``pdet_cmul``
     - ``x * conj(w)`` for the dechirper and the FFT, one product a cycle
   * - FFT
     - ``pdet_fft``
     - in-place radix-2 FFT, FFT store
   * - peak finder
     - ``pdet_peak``
     - strongest bin, noise floor, bin history, repeated upchirp test
   * - event arbiter
     - ``pdet_event``
     - FIFO of records, ``evt_*`` port, overflow count
   * - APB slave and registers
     - ``pdet_apb``, ``pdet_regs``
     - APB3 slave, clock-domain crossing, register file
   * - power control
     - ``pdet_power``
     - clock gates and their enables, reset synchronizers

``LANES`` is the sizing parameter of the top, 3 to 6. Its value is chosen from the first synthesis so that the placed cell count comes nearest 31,000.

Number formats
--------------

Samples are two's complement. A channel sample is 16-bit I and 16-bit Q, packed as ``{I, Q}`` in a 32-bit word. ``x >>> k`` is an arithmetic shift right, which rounds towards minus infinity. ``sat16(x)`` clamps to -32768..32767. Rounding of table constants is to nearest, ties away from zero.

AGC
---

The pin registers capture ``adc_i``, ``adc_q`` and ``adc_strobe`` in every cycle. A sample is taken when ``adc_strobe`` is high in the cycle before a rising edge of ``clk``. The edge that captures it is called edge 0.

The gain control follows "802.15.4 Low Intermediate Receiver", section 5.5 (software component 7, PGA feedback). Samples are counted in frames of ``AGC_CFG.period`` samples (values below 64 act as 64). A frame ends with the current sample when its position is at or beyond the frame length less one, which also holds when the length is lowered in mid-frame. The sample count restarts at 0 after a core reset and with the first sample after the front end has been idle (its clock gate closed), that is, a strobe 129 or more cycles after the previous one. For each sample the power is ``p = i*i + q*q``.

* Sample 0 of a frame sets the gain state to 1 and clears the peak.
* Samples 16 to 60 update ``peak = max(peak, p)``.
* Sample 60 selects the state from ``max(peak, p)`` with the table below.

Sample 0 of every frame therefore sets ``agc_gain`` to 0 until sample 60 decides. An idle gap restarts only the AGC frame. The NCO accumulator and the filter delay line keep their state and are cleared only by reset.

.. list-table:: Gain-step table
   :header-rows: 1

   * - state
     - peak power at least
     - input amplitude at least
     - gain in the reference
     - ``agc_gain``
   * - 1
     - 2,683,044
     - 1,638
     - 1.00
     - 0
   * - 2
     - 1,638,400
     - 1,280
     - 1.50
     - 14
   * - 3
     - 1,510,441
     - 1,229
     - 2.00
     - 24
   * - 4
     - 727,609
     - 853
     - 2.06
     - 25
   * - 5
     - 670,761
     - 819
     - 3.00
     - 38
   * - 6
     - 168,100
     - 410
     - 3.10
     - 39
   * - 7
     - 0
     - 0
     - 6.00
     - 62

The reference's thresholds in volts are scaled so that 2 Vpp is the ADC's full scale, and each gain is given in steps of 0.25 dB (``round(80 * log10(gain))``). The reference gives both 0.83 and 0.833 Vpp for the boundary between states 4 and 5, and 0.833 is taken. With ``CTRL`` AGC manual (bit 16) set, ``agc_gain`` follows ``AGC_CFG.manual_gain`` from the cycle after the core performs the write, and the state machine keeps running unseen. Clearing it shows the state machine's code from the cycle after the write.

The pipeline is capture (edge 0), two squaring stages, sum, compare, state update and the output register (edge 6). A new code is therefore on ``agc_gain`` in the seventh cycle after the cycle in which its sample was on the pins. This is the limit set by the analog loop model, so no stage can be added. The front-end clock gate is opened by ``adc_strobe`` at edge 0 itself, so the first sample after idle costs no cycle.

Mixer
-----

A 16-bit phase accumulator ``acc`` is cleared by reset. For each sample the phase index is ``k = acc[15:8]``, then ``acc`` advances by ``NCO_INC``. With ``c = round(2047 * cos(2*pi*k/256))`` and ``s = round(2047 * sin(2*pi*k/256))``, the output is the input times ``exp(-j*2*pi*k/256)``:

.. code-block:: text

   mix_i = (i*c + q*s + 1024) >>> 11        14-bit
   mix_q = (q*c - i*s + 1024) >>> 11

Channel filter
--------------

The image-reject filter follows "802.15.4 Low Intermediate Receiver", section 5.1. The reference moves a low-pass prototype to the IF by cross-coupling the I and Q integrators, so that the wanted side passes and the image at the negative IF is stopped. Here the mixer has already moved the wanted channel to zero, and the same complex band-pass response reduces to one real low-pass applied to I and to Q. The image then lies at twice the IF below zero and falls in the stop band.

The prototype is a 32-tap Hamming-windowed sinc with a 500 kHz cut-off at 9.6 MS/s, scaled to a DC gain of 4,096. The two centre taps are 426 rather than the rounded 428, so that the DC gain is exactly 4,096. Its coefficients ``h[0..31]`` are:

.. code-block:: text

   -6 -8 -11 -14 -15 -11 2 26 63 113 173 239 304 362 405 426
   426 405 362 304 239 173 113 63 26 2 -11 -15 -14 -11 -8 -6

The response is -1.7 dB at 300 kHz, -9.6 dB at 600 kHz and below -45 dB from 1 MHz. Mixer outputs are numbered ``m = 0, 1, ...`` from reset, and the delay line holds zeros after reset. For every ``m`` with ``m mod 8 = 7`` one channel sample is produced:

.. code-block:: text

   acc   = sum over j = 0..31 of h[j] * x[m - j]     (I and Q alike)
   chan  = sat16((acc + 512) >>> 10)

Channel samples are numbered from 0 after a core reset. This 32-bit index is the timestamp of every event record and the address space of the replay port.

Discriminator
-------------

For channel sample ``n`` with predecessor ``n-1`` (zero for ``n = 0``), both reduced to 12 bits by ``>>> 4``:

.. code-block:: text

   re = a_i*b_i + a_q*b_q          a = x[n] >>> 4, b = x[n-1] >>> 4
   im = a_q*b_i - a_i*b_q

The angle of ``(re, im)`` is found by 14 CORDIC iterations in 16-bit binary angle units (65,536 per turn):

.. code-block:: text

   if re < 0:  x = -re, y = -im, z = 32768   else  x = re, y = im, z = 0
   for k in 0..13:
       if y >= 0:  x, y, z = x + (y >>> k), y - (x >>> k), z + A[k]
       else:       x, y, z = x - (y >>> k), y + (x >>> k), z - A[k]
   freq = z mod 65536, as a signed 16-bit value

   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

``A[k]`` is ``round(atan(2**-k) * 65536 / (2*pi))``. The registers for ``x`` and ``y`` are 27 bits wide, so no iteration overflows. The result ``freq`` is shared by all lanes and the DSSS correlator, with the index ``n`` of its channel sample.

FSK lanes
---------

Each lane is set to one 2-FSK or 4-FSK rate by its registers (``LANEk_RATE``, ``LANEk_LEVEL``, ``LANEk_SYNC``, ``LANEk_SYNC_MAG``, ``LANEk_MAXERR``). A lane runs only while its enable in ``CTRL`` is high at a clock edge and was high at the previous one. An edge at which the enable is low, and the first edge after it rises, clear the lane as a reset does, so a lane starts again as after reset.

Resampler
  A 16-bit accumulator adds ``step`` for every channel sample. When the sum carries out of 16 bits, the current ``freq`` is passed on as resampled value ``r[k]``. ``step`` is ``round(8 * symbol_rate / 1.2 MHz * 65536)``, so there are eight resampled values a symbol. Symbol rates up to 149.99 kBd (``step`` at most 65,535) can be set.

Matched filter
  ``m[k] = r[k] + r[k-1] + ... + r[k-7]``, a 19-bit sum over one symbol, with zeros before the first value.

Timing recovery
  This is the sign-based mid-symbol method of "Réalisation d'un système de communications sans-fil sur une plateforme de prototypage rapide", section 3.7.2. A decision is taken on the filter value ``s`` every ``L`` resampled values, where ``L`` is 8 unless the last decision changed it. The middle value ``mid`` is the filter value four resampled values after the previous decision. At each decision, with ``prev`` the previous decision value (positive at the start):

  * if ``s`` and ``prev`` have the same sign, ``L = 8``;
  * otherwise, if ``mid`` is non-zero and has the sign of ``s``, the transition was already past at the middle value, so sampling is late and ``L = 7``;
  * otherwise, if ``mid`` is non-zero and has the sign of ``prev``, sampling is early and ``L = 9``;
  * otherwise (``mid`` is zero) ``L = 8``.

  The reference names the late and early cases the other way round. With the matched filter here, whose value peaks at the end of a symbol, this assignment keeps the decisions at the symbol ends. The sign of ``s`` and of ``prev`` is positive for a value of zero. The first decision after reset or enable is taken on the eighth resampled value, and its ``mid`` is the filter value on the fourth.

Slicer
  The sign bit is 1 when ``s >= 0``. In 4-FSK the magnitude bit is 1 when ``|s| >= level``, and in 2-FSK it is 0. The symbols +3, +1, -1 and -3 therefore read as sign/magnitude 11, 10, 00 and 01.

Sync correlator
  The last 32 sign bits and magnitude bits are kept with the newest in bit 0. The error count is ``popcount(signs ^ LANEk_SYNC)`` plus, in 4-FSK, ``popcount(mags ^ LANEk_SYNC_MAG)``. The first transmitted symbol of the sync word is bit 31. A detection is made when at least 32 decisions have been taken since reset or enable, and the error count is at most ``LANEk_MAXERR``. After a detection the lane can detect again from the 32nd decision after it on (both counts include the current decision).

The record of a detection carries the lane number, the error count and the index of the channel sample that produced the deciding resampled value.

DSSS correlator
---------------

The correlator searches for 32 periods of the preamble's chip pattern. The O-QPSK chip stream is seen by the discriminator as a frequency of plus or minus a quarter of the chip rate in each chip period, and ``DSSS_CODE`` holds the expected signs over 32 chip periods, first period in bit 31. The value for the preamble symbol of the O-QPSK PHY, and how it follows from the chip sequence, is given in :doc:`interface`.

The correlator is enabled and cleared like a lane. A chip lasts ``4 * S`` channel samples, where ``S = DSSS_CFG.rate + 1``, so the chip rate is 300, 150, 100 or 75 kchip/s. A counter runs over the ``4 * S`` samples of a chip period, starting at 0 with the first sample after reset or enable. Phase ``p`` (0 to 3) takes the sign of ``freq`` (1 for ``freq >= 0``) at counter value ``p * S`` and shifts it into its own 32-bit history, newest in bit 0. After the shift the match count of that phase is ``32 - popcount(history ^ DSSS_CODE)``. A detection is made when the phase has shifted at least 32 signs since reset or enable, no phase made a detection in the ``32 * 4 * S - 1`` channel samples before this one, and the match count is at least ``DSSS_CFG.threshold``. The record carries the phase, the match count and the index of the channel sample.

Replay buffer
-------------

The ring holds the last 2,048 channel samples in four single-port banks of 512 words. Sample ``n`` is kept in bank ``n mod 4`` at word ``(n >> 2) mod 512``. ``write_count`` is the number of samples written since the core reset, so sample ``n`` is held while ``write_count - 2048 <= n < write_count``, compared modulo 2^32.

Three agents use the banks, with fixed priority in every cycle:

#. the sample write, once every 96 cycles, to one bank;
#. the dechirper, which reads all four banks (samples ``4a`` to ``4a+3``) in one cycle;
#. the replay port, which reads one bank.

A replay read therefore waits for sample writes and dechirper loads. A load at D = 4 reads the banks in every cycle of its N points, and two loads can follow each other when both FFT buffers are free, so the longest replay stall is the SF9 and SF8 loads together, 768 cycles plus the writes in between, which is under 9 channel samples. A demodulator that starts a stream at least 16 samples newer than the oldest held one and reads without back-pressure is never lapped.

The replay port's requests and streams are specified in :doc:`interface`.

Chirp detection
---------------

Windows
  Each enabled spreading factor SF (7, 8 or 9, ``N = 2**SF`` points) with decimation ``D`` (1, 2 or 4, from ``CHIRP_CFG``) looks at windows of ``L = N*D`` channel samples every ``P = L/4`` samples. Window ``w`` covers samples ``w*P`` to ``w*P + L - 1``. When an SF is enabled, its first window is the lowest ``w`` whose last sample is not yet written. Windows of an SF are processed in order, and every window is processed unless its first sample is overwritten before its load starts, which sets ``STATUS.chirp_missed``.

Scheduler
  A window is ready once its last sample is written. Among ready windows the one whose first sample will be overwritten first is loaded first (earliest deadline). A load needs a free FFT buffer. The SF9 window at D = 4 covers the whole ring, so its first group is overwritten 96 cycles after it is ready, and its load starts within that time. Window loads take the table before the FFT, which stalls meanwhile. With SF7, SF8 and SF9 enabled the detector uses about 65/D percent of the cycles. Chirp records of one SF leave in the order of their windows. The order between SFs is free.

The dechirper holds one finished job at a time and starts the next load only after the FFT has taken it. When both FFT buffers are free, buffer 0 is used. Disabling an SF stops new windows, and a load already started completes. A window whose peak search ends while its SF is disabled gives no record and writes no bin history. One whose search ends after the SF is enabled again counts as a processed window of that enable. A window whose first sample is overwritten before its first read is granted counts as missed.

Load
  Point ``n`` (0 to N-1) is the mean of D consecutive samples, for I and Q separately:

  .. code-block:: text

     xd[n] = (x[w*P + n*D] + ... + x[w*P + n*D + D - 1]) >>> log2(D)

  Summing all D samples, rather than picking one, keeps the noise of the whole channel out of each point and stops signals outside the chirp band from aliasing into it. The point is multiplied by the downchirp, whose phase index is ``phi = (512*n*n/N - 512*n) mod 1024``:

  .. code-block:: text

     (C, S) = T(phi)
     y_re = sat16((xd_re*C + xd_im*S + 16384) >>> 15)
     y_im = sat16((xd_im*C - xd_re*S + 16384) >>> 15)

  ``y`` is written at address ``bitrev_SF(n)`` of the FFT buffer.

Table
  The table holds 256 words, ``{cos, sin}`` of ``2*pi*k/1024`` for ``k = 0..255`` in Q15 (``round(32767 * cos)`` in bits 31:16, ``round(32767 * sin)`` in bits 15:0). ``T(phi)`` for a 10-bit ``phi`` reads word ``phi[7:0]`` as ``(c, s)`` and rotates it by the quadrant ``phi[9:8]``: 0 gives ``(c, s)``, 1 gives ``(-s, c)``, 2 gives ``(-c, -s)`` and 3 gives ``(s, -c)``. Table values are Q15 in -32767 to 32767, and a loaded -32768 negates to itself. The host loads the table over APB while chirp detection is disabled, and reads return the stored word. It is not reset, and must be loaded again after a core reset.

FFT
  The FFT is in place, radix 2, decimation in time, with bit-reversed input and natural output. Stage ``s`` (0 to SF-1) runs its butterflies in the order group ``g = 0 .. N/2**(s+1) - 1``, position ``p = 0 .. 2**s - 1``, on the pair ``i = g*2**(s+1) + p`` and ``i + 2**s``, with twiddle ``(C, S) = T(p * 1024 / 2**(s+1))``:

  .. code-block:: text

     t_re = (b_re*C + b_im*S + 16384) >>> 15
     t_im = (b_im*C - b_re*S + 16384) >>> 15
     a'   = sat16((a + t) >>> 1)            I and Q alike
     b'   = sat16((a - t) >>> 1)

  Each stage halves the values, so the result is the DFT divided by N. A stage starts only when the previous stage's writes have completed. The outputs of the last stage go to the peak finder in butterfly order (``a'`` at index ``p``, then ``b'`` at index ``p + N/2``) and are not written back.

FFT store
  Each of the two 512-point buffers has two banks. Point address ``a`` (9 bits) is held in bank ``xor(a[8:0])`` at word ``a[8:1]``, so the two operands of every butterfly lie in different banks. Port A of each macro reads and port B writes, and a word is never read in the cycle in which it is written.

Peak finder
  For every bin the magnitude is ``|re| + |im|`` (17 bits). The strongest bin is the first one with the largest magnitude, in the output order above. The noise floor is the sum of all magnitudes ``>> SF``. The window is a candidate when ``4 * peak >= floor * CHIRP_CFG.threshold``.

Repeated upchirp test
  A preamble gives the same bin one symbol apart, which is four windows. The bin history keeps, for each SF, the last 64 windows at address ``64*(SF-7) + (w mod 64)``. For window ``w``, the run length is 0 if it is not a candidate, and otherwise 1 plus the run length of window ``w-4`` if that window was processed since the SF was enabled, was a candidate, and its bin is within one bin of this one (circularly modulo N), else 1. It saturates at 15. A detection is made when the run length equals ``CHIRP_CFG.repeats`` (1 to 15) and the SF made no detection in its previous three windows. The record carries the SF, the bin, the peak magnitude and the index of the window's last sample.

.. list-table:: Bin history words
   :header-rows: 1

   * - memory
     - bits
     - field
   * - H0
     - 31
     - candidate
   * - H0
     - 30:27
     - run length
   * - H0
     - 26:18
     - strongest bin
   * - H0
     - 16:0
     - peak magnitude
   * - H1
     - 31:17
     - window number ``w``, bits 14:0
   * - H1
     - 16:0
     - noise floor

Event arbiter
-------------

Every detector holds one record until the arbiter takes it. A detection at the edge at which the previous record is taken replaces it and is not a drop. A record still waiting when its detector is disabled is discarded and is not counted as a drop. A chirp record still waiting when its SF is disabled is discarded. The arbiter moves at most one record a cycle into an 8-entry FIFO, taking the lowest-numbered source first (lanes, then DSSS, then chirp). Records of one source therefore leave in the order of detection, and the order between sources follows the cycle of detection. The FIFO feeds the two-entry output stage of the ``evt_*`` port.

When the FIFO is full, records wait at their sources. A detector that detects again while its previous record still waits drops the new record. Every drop sets ``STATUS.evt_overflow`` and increments ``EVT_DROPS``, which saturates at 65,535. The oldest records survive, so the host sees a gap after the last record that left before the overflow.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 8.68 ns (115.2 MHz), 8.333 ns in revision B
     - every datapath unit and all SRAMs
   * - ``apb_pclk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - APB slave only

There are no generated or divided clocks. The ADC, channel and symbol rates are clock enables. In scan shift (``shift``: ``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 20 ns. In the functional mode (``func``) ``scan_en`` and ``test_mode`` are 0.

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk`` domain. Each is asserted asynchronously and released through a two-flop synchronizer of its own clock. In ``test_mode`` both resets come straight from their pins. A reset of one domain acts asynchronously only on that domain's flops. The other domain sees it through a synchronizer and applies it as a synchronous clear, so no running register is disturbed inside its setup window.

Core reset alone
  Every ``clk``-domain register is cleared, ``agc_gain`` returns to 0, ``write_count`` and the channel index restart at 0, and the ring is empty. SRAM contents are kept, but the table must be loaded again. While the core is in reset, ``evt_valid``, ``rpl_valid`` and ``rpl_req_ready`` are low and ADC strobes are ignored. An APB access during or across a core reset ends at once with ``apb_pslverr``, and ``STATUS.core_reset`` is set in the APB domain.

APB reset alone
  The APB slave returns to idle and an access in flight is abandoned. The core half of the crossing is cleared synchronously, and a register write that the core has already performed stays. Detection, replay and events continue undisturbed, and every register keeps its value, except ``STATUS.core_reset``, which is set.

The registers that drive SRAM enables take the reset as a synchronous clear, so an asynchronous reset never cuts a write inside the macro's hold window.

Clock gating and idle
---------------------

``clk`` enters on the west edge and runs as a buffered trunk to the root in the middle of the die, where every unit's clock gate sits. Each gate is a wrapper (``pdet_clock_gate``) around ``sg13g2_slgcp_1`` with its scan enable on ``scan_en``. There is a gate for the front end (AGC pipeline, mixer and filter), the discriminator, each FSK lane, the DSSS correlator, the replay controller, the dechirper, the FFT, the peak finder, the event arbiter and the register file. SRAM clocks come from their unit's gate.

Each enable is a flop in the power control unit beside its gate, and units send their requests as registered signals, so the wire across the block has a full cycle. A request set at one edge therefore lets the second edge after it pass the gate. A gate opens for the cycles in which its unit has work, not for activity elsewhere, and stays open until the unit's pipeline has drained. The channel filter announces each channel sample one edge ahead of it, the discriminator each frequency, the replay controller each ring write and the FFT its last stage.

.. list-table:: Clock gate enables
   :header-rows: 1

   * - gate
     - open for
   * - front end
     - ``adc_strobe`` from edge 0 itself, the AGC pipeline, and 127 cycles after each strobe while the mixer and the filter drain
   * - discriminator
     - each channel sample, from the edge that takes it to the edge after the last rotation (29 edges)
   * - FSK lane, DSSS correlator
     - while enabled, each frequency and the detector's own pipeline, and a record that waits at the arbiter
   * - replay controller
     - each channel sample, from the edge that takes it into the write registers to the second edge after its ring write, a request on the pins, a stream with a word to read or to deliver, a queued request that can be taken up, and dechirper window reads
   * - dechirper
     - while any spreading factor is enabled, the three edges after each ring write, then window loads, a job that waits for the FFT, the FFT's table reads and APB table accesses
   * - FFT
     - window loads and transforms
   * - peak finder
     - the FFT's last stage, the search that follows, bin history accesses and a record that waits at the arbiter
   * - event arbiter
     - a record at any detector, the FIFO and the output stage
   * - register file
     - an APB access

Every write of ``CTRL`` is announced one edge ahead and opens the gates of the lanes, the DSSS correlator, the dechirper and the peak finder for four edges, from the first edge that sees the new enables. A detector is thereby cleared as the enable rule requires, and the chirp scheduler starts each spreading factor's windows from the current write count. The chirp scheduler counts ring writes, so its gate passes the edge after every write while any spreading factor is enabled, and the two edges at which that write can start a load.

The always-clocked logic is the ``adc_strobe`` pin register, the replay request registers, the register file's access sequencer, the power control unit, the APB crossing and the reset synchronizers.

The front-end gate is open in every cycle of the sustained workload, so the front end's register groups that load in few of its cycles have leaf gates of their own. A leaf gate is a ``pdet_clock_gate`` beside its registers, with its scan enable on ``scan_en``. It is opened by the term that loads the group, and the registers load at every edge of the gated clock, without a load multiplexer. The AGC's data stages are opened by the valid bit of the stage that feeds them, since their value is used only in the cycle after that. Registers with an asynchronous reset keep it, and none of them has a synchronous clear.

.. list-table:: Leaf clock gates of the front end
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
     - opens
   * - ``u_agc.u_gate_pin``
     - ``clk``
     - ``adc_strobe``
     - ADC sample pin registers
     - once per ADC sample
   * - ``u_agc.u_gate_outer``
     - front end
     - ``adc_strobe`` registered
     - first squaring stage
     - once per ADC sample
   * - ``u_agc.u_gate_square``
     - front end
     - first squaring stage valid
     - squares
     - once per ADC sample
   * - ``u_agc.u_gate_power``
     - front end
     - squares valid
     - power
     - once per ADC sample
   * - ``u_agc.u_gate_position``
     - front end
     - compare stage valid
     - frame position
     - once per ADC sample
   * - ``u_mixer.u_gate_sample``
     - front end
     - input valid
     - NCO phase, sample, cosine and sine
     - once per ADC sample
   * - ``u_mixer.u_gate_operand``
     - front end
     - input valid, first to third product
     - multiplier operands and accumulator base select
     - four times per ADC sample
   * - ``u_mixer.u_gate_out``
     - front end
     - third product
     - I output
     - once per ADC sample
   * - ``u_chan_filter.u_gate_sample``
     - front end
     - input valid
     - input sample
     - once per ADC sample
   * - ``u_chan_filter.u_gate_out_i``
     - front end
     - closing I sum
     - I output
     - once per channel sample
   * - ``u_chan_filter.u_gate_out_q``
     - front end
     - closing Q sum
     - Q output
     - once per channel sample
   * - ``u_chan_filter.u_gate_index``
     - front end
     - channel sample valid
     - channel sample index
     - once per channel sample

The ADC sample pin registers stay next to their pins and capture at edge 0, on a clock that only the strobe opens, so they leave the idle clock floor. The enable of their gate comes straight from ``adc_strobe`` and is timed as a clock-gating setup check against the input delay of ``adc_*``, 40% of the period.

When the clock runs and no strobes arrive, only the trunk, the gates' clock pins and the always-clocked logic toggle. Standard-cell power in that state is at most 15% of the power in the sustained workload, because the PLL stays locked between sniff windows.

Scan
----

Eight chains run in the ``clk`` domain and one in the ``apb_pclk`` domain, stitched by location after placement. Scan flops are ``sg13g2_sdfrbpq``. No chain ends on the first stage of a synchronizer. The scan outputs are gated by ``scan_en``, so they are constant in ``func``.

``scan_en`` and ``test_mode`` come from the chip's test controller, which drives them from registers on the test clock. ``test_mode`` is set before the first shift cycle and held until the test ends. ``scan_en`` changes only between shift and capture. Each change of either signal is launched by an active edge of the test clock, and the next active edge of ``clk`` or ``apb_pclk`` comes at least one 20 ns test period later, which is more than two ``clk`` periods. In functional operation both are 0.

Under this rule a path from either port has two ``clk`` periods for setup and holds from the launching edge. The flow's merged timing mode therefore gives these paths a multicycle of two for setup and one for hold. Their paths to ``scan_out`` and into the ``apb_pclk`` half also have at least one test period, and they are not timed in that mode. Both sign-off modes hold the two ports constant.
