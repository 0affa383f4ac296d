Design review
=============

The plan was reviewed against the requirements before design work began. Each finding was shown with a concrete failing case, and the plan was changed for every one. A second review of the plan added cases S1 to S5, a review of the plan for release 2.0 added A1 to A3, and a review of the plan for release 2.1 added P1 to P4. The test or run named last covers the finding: runs are the testbench's (``+test=NAME``), and flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``evt_ready`` registered behind its pin, a record loaded while the consumer drops ready for one cycle is lost, and the reverse order sends a record twice. The same holds on ``rpl_*``.
     - serious
     - ``evt_ready`` and ``rpl_ready`` drive the load enable of a two-entry output stage directly, within the 50% input budget.
     - ``test=workload``: ready toggles at random every cycle, every record and word is checked exactly once and in order
   * - R2
     - Request registers behind the replay gate never capture a request made while the gate is closed, so the demodulator waits forever.
     - serious
     - The request registers and a two-entry request queue are always clocked and open the replay gate; ``rpl_req_ready`` is low while the gate is closed.
     - ``test=idle``: requests in idle and between two ring writes
   * - R3
     - A stream of the oldest samples under long back-pressure returns samples 2,048 newer than asked, and a stream that overtakes the writer returns samples 2,048 older, without notice.
     - serious
     - Absolute 32-bit sample count, refusal of a start that is not held, ``rpl_valid`` low until a sample is written, ``rpl_err`` beside ``rpl_last`` when the writer laps the stream.
     - ``test=replay``
   * - R4
     - With the FFT holding the table, the SF9 load at D = 4 started too late and 10 samples of its window had been overwritten.
     - serious
     - D is 1, 2 or 4; window jobs run earliest deadline first; window loads take the table before the FFT, which stalls.
     - ``test=workload``: SF7, SF8 and SF9 at D = 4 with windows closing together, bit-exact against the model, and ``STATUS.chirp_missed`` clear
   * - R5
     - Picking every D-th sample loses 10·log10(D) dB and aliases an FSK signal at +400 kHz into the chirp band.
     - serious
     - All N·D samples are read (four banks give four consecutive samples a cycle) and each group of D is summed.
     - ``test=workload``: low-SNR chirp beside an FSK signal at +400 kHz, bit-exact against the model
   * - R6
     - With only ``apb_presetn`` pulsed, the core half later acknowledges an old access and the host takes it for the next one. With only ``rst_n`` held, ``apb_pready`` stays low and the host hangs.
     - serious
     - Four-phase handshake whose halves see both resets, each synchronized. A core reset ends every access at once with ``apb_pslverr``, and ``STATUS.core_reset`` tells the host.
     - ``test=core_reset`` and ``test=apb_reset``
   * - R7
     - A path left at +0.02 ns by repair at 115.2 MHz is at -0.327 ns at 120 MHz, and every path in that band must be fixed within 2% of the instances.
     - serious
     - Revision A's flow constraints and the RTL acceptance use 8.333 ns with the percentage budgets. Only the sign-off SDC keeps 8.68 ns.
     - flow runs under ``runs/``: placed slack -0.116 ns (placement-2), routed slack +0.151 ns (route-4) and +0.099 ns (route-5) at 8.333 ns on the flow's extraction; in release-1.0 the revision B ECO changed 2 cells (0.003%) and revision B signed off at 8.333 ns
   * - R8
     - The two-port data pins need 1.03 ns of hold at the slow corner. With the SRAM clock 0.4 ns early, ``B_DIN`` of F0 misses hold by 0.17 ns.
     - serious
     - The SRAM clock pins lead their registers by about 0.8 ns (slow) and 0.4 ns (fast), reported at both corners, with delay cells only where the offset is not reached.
     - the SRAM clock lead of the own checks in release-1.0 (0.70 to 0.98 ns slow, 0.32 to 0.43 ns fast, both revisions) and hold met at every corner in both sign-offs
   * - R9
     - An asynchronous reset 0.3 ns after a table write edge clears the address and enable registers inside the macro's hold window.
     - minor
     - Registers that drive SRAM enables take the reset as a synchronous clear. The table is loaded again after a core reset, which ``STATUS.core_reset`` reports.
     - ``test=core_reset``: reset in the middle of a table load, then a reload and a check of every word
   * - R10
     - The plan's core of 2,100 x 1,310 um is 52.4% utilization, not 52%.
     - minor
     - The outline is derived from the measured cell area after the first synthesis.
     - floorplan check (``make check-floorplan``)
   * - R11
     - The AGC pipeline takes exactly the seven cycles allowed, so no stage can be added, for example for a wake-up.
     - minor
     - The count is stated, and the front-end gate opens at the capturing edge.
     - ``test=idle`` (first sample after idle) and ``test=workload``: ``FIGURE agc_latency_cycles``
   * - S1
     - A reset of one domain alone clears crossing flops asynchronously while the other, running domain samples them, so a register may load a mix of old and new bits.
     - serious
     - Only a domain's own reset acts asynchronously. The other domain's reset is synchronized and applied as a synchronous clear.
     - ``test=core_reset`` and ``test=apb_reset``
   * - S2
     - A replay request accepted in the cycle in which the replay gate closes is lost, because the controller's first clock comes after the request has left the pin register.
     - serious
     - Accepted requests wait in an always-clocked two-entry queue, which keeps the gate open.
     - ``test=replay``: back-to-back requests right after idle
   * - S3
     - A start index near 2^32 while the count is small, or one from before a core reset, waits for an hour or forever.
     - serious
     - Comparisons modulo 2^32. A start that is not held and more than 2,048 ahead is answered with one word carrying ``rpl_last`` and ``rpl_err``.
     - ``test=replay``
   * - S4
     - Replay traffic and a D = 4 load both need the banks, and the plan gives no priority.
     - serious
     - Priority is sample write, then dechirper, then replay port. The longest replay stall (under 9 channel samples) and the margin it needs are stated in the interface.
     - ``test=workload``: replay stream during chirp loads, bit-exact
   * - S5
     - The outcome of a detection while the event FIFO is full is undefined and invisible to the host.
     - serious
     - An 8-entry FIFO. The newest record of a detector is dropped, and a sticky ``STATUS.evt_overflow`` with ``EVT_DROPS`` counts the loss.
     - ``test=overflow``
   * - A1
     - A multiplier that drops the top bit of a 17-bit pre-adder sum a + b shows only when a and b share a sign and their sum passes 32,767, which the locked cases may never reach, and a locked testbench cannot take the better test that a surviving mutant needs.
     - serious
     - The testbench and its cases stay locked, and the tests of the new logic go into a second testbench of the same top, which counts for coverage and mutants.
     - ``pdet_chirp_tb``: full-scale chirps at D = 1, 2 and 4, loads granted in the cycle after an FFT grant, core resets inside a load (:doc:`verification`, Chirp bench)
   * - A2
     - A new outline places every SRAM, pin and strap again, so a revision B built on it is no ECO of release 1.1's revision A.
     - serious
     - Release 2.0 replaces release 1.1 as a whole, both revisions, with revision B the timing ECO of release 2.0's revision A; pins keep their sides and order, and release 1.1 stays buildable from its commit.
     - revision B's ``frozen`` check against release 2.0's revision A in the release run (``runs/release-2.0.rst``: 0 changes of logic, pins, pin order, outline and clock tree; 25 cells resized), and the integration tables written from release 2.0's database (``make integration-tables RELEASE_RUN=release-2.0``); every pin keeps its side and layer, but the pin placer gave another order on each edge than release 1.1's, which no run has held (open)
   * - A3
     - Idle power is the trunk, the gates' clock pins and the always-clocked logic, which the recovery hardly touches, so the idle ratio rises as workload power falls.
     - minor
     - The idle ratio is measured after each recovery change, and the trunk and the always-clocked logic are candidates too.
     - ``make idle-power`` after the tree: 7.5% on run placement-4 against 7.1% for release 1.1's RTL; on the routed revisions of release 2.0, 7.4% in both in the release run's own checks (``runs/release-2.0.rst``), against 7.3% and 7.2% in release 1.1
   * - P1
     - SF7 is enabled at write count 1,000 and its first window becomes ready 24 writes later. With the dechirper's gate following window jobs only, the gate closes in between, and the scheduler behind it counts no more writes, so no later window is loaded.
     - serious
     - While any SF is enabled, the dechirper's gate opens for the edge after each ring write, and a change of any one SF enable starts the settling edges.
     - ``pdet_power_tb``, ``test=sf_enable`` with ``power_sf_d2`` and ``power_sf_d4``: SF7, SF8 and SF9 enabled one at a time off their step boundaries, records and bin history against the model (:doc:`verification`, Power bench)
   * - P2
     - A stream starts three samples before the write count with ``rpl_ready`` low. If the replay gate closes while the held words wait, raising ``rpl_ready`` takes the same word at every edge until the next write.
     - serious
     - The gate closes only while the stream waits with no credit outstanding and ``rpl_valid`` low.
     - ``pdet_power_tb``, ``test=rpl_wait``: ``rpl_ready`` raised during the wait, with the strobes stopped and at every phase of the ring writes, every word once
   * - P3
     - Request A waits for 74 unwritten samples and request B is queued behind it. The filled queue entry holds the replay gate open through the whole idle.
     - serious
     - While the head stream waits, the filled queue entry counts neither as pending nor as work. The gate opens for a transfer on the request pins and for the take-up after a write.
     - ``pdet_power_tb``, ``test=idle_queued``: both streams complete after a quiet stretch of 32,000 cycles with no pin traffic, which is also the second idle state of the idle-power measurement; at the tree stage of the 2.1 RTL that state draws 1.122 mW against 1.125 mW in idle (11.8% of the workload, run route-10), and the routed figure is open
   * - P4
     - The unit-gate change alone cuts workload power to about 25.5 mW, which puts the idle ratio near 17.5%.
     - serious
     - Idle power by part and the workload after each change are predicted in a table, and idle power is cut first where the ratio would pass about 13.5%.
     - the power table of release 2.0 (``runs/power-1.rst``) and the predictions and tree-stage measurements of :doc:`implementation`, Power by unit: with the tree builder's balancing chains on ``sg13g2_buf_8`` the ratio read 18.2% (``runs/cts-2.rst``), with ``sg13g2_buf_2`` and the idle floor's gates 11.8% in both idle states at the tree stage of run route-10, but 15.7% on its routed revision A (``runs/route-10.rst``), so the idle floor must come down further (open)
