module pdet_power #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             apb_pclk,
  input  logic             apb_presetn,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             adc_strobe,
  output logic             core_rst_n,
  output logic             apb_rst_n,
  output logic             apb_rst_seen_core,
  output logic             core_rst_seen_apb,
  input  logic [LANES-1:0] lane_enable,
  input  logic             dsss_enable,
  input  logic             chirp_enable,
  input  logic             ctrl_write,
  input  logic             gain_write,
  input  logic             fe_busy,
  input  logic             chan_soon,
  input  logic             chan_valid,
  input  logic             disc_busy,
  input  logic             freq_soon,
  input  logic             freq_valid,
  input  logic [LANES-1:0] lane_busy,
  input  logic             dsss_busy,
  input  logic             ring_writing,
  input  logic             ring_written,
  input  logic             replay_busy,
  input  logic             rpl_req_pending,
  input  logic             dechirp_busy,
  input  logic             fft_busy,
  input  logic             fft_search,
  input  logic             peak_busy,
  input  logic             event_busy,
  input  logic             src_valid,
  input  logic             regs_busy,
  output logic             fe_resume,
  output logic             clk_fe,
  output logic             clk_disc,
  output logic [LANES-1:0] clk_lane,
  output logic             clk_dsss,
  output logic             clk_replay,
  output logic             clk_dechirp,
  output logic             clk_fft,
  output logic             clk_peak,
  output logic             clk_event,
  output logic             clk_regs
);

  logic             apb_reset_seen;
  logic             core_reset_flag;
  logic             core_reset_ack;
  logic [6:0]       fe_hold;
  logic             front;
  logic [1:0]       settle;
  logic             settling;
  logic             sample_next;
  logic             chirp_write;
  logic             fe_enable;
  logic             fe_active;
  logic             disc_enable;
  logic [LANES-1:0] lane_gate_enable;
  logic             dsss_gate_enable;
  logic             replay_enable;
  logic             dechirp_enable;
  logic             fft_enable;
  logic             peak_enable;
  logic             event_enable;
  logic             regs_enable;

  // reset synchronizers
  pdet_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pdet_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // apb reset towards the core
  // apb_rst_n stays low for at least one whole apb_pclk period, longer than
  // two clk periods, so the core samples even the shortest apb reset.
  pdet_sync u_apb_reset_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (~apb_rst_n),
    .q     (apb_reset_seen)
  );

  // core reset towards the apb side
  // core_rst_n may be low for only two clk cycles, less than one apb_pclk
  // period. The flag is set by the core reset and held until the apb side
  // has seen it, or until the apb side is in reset itself, which sets
  // STATUS.core_reset and clears its half of the crossing anyway.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_ack || apb_reset_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  pdet_sync u_core_reset_seen (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_reset_flag),
    .q     (core_rst_seen_apb)
  );

  pdet_sync u_core_reset_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_rst_seen_apb),
    .q     (core_reset_ack)
  );

  // The core half of the crossing is also held clear until the apb side has
  // seen a core reset, because until then the apb side can still abort a
  // request that the core would otherwise perform.
  assign apb_rst_seen_core = apb_reset_seen || core_reset_flag;

  // front end hold
  // the mixer and the filter have no busy output and drain within 100 cycles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fe_hold <= '0;
    end else if (adc_strobe) begin
      fe_hold <= '1;
    end else if (fe_hold != '0) begin
      fe_hold <= fe_hold - 7'd1;
    end
  end

  assign front = adc_strobe || fe_busy || fe_hold != '0;

  // settling after a CTRL write
  // A lane, the correlator and the chirp units clear themselves when their
  // enable changes, and the scheduler starts each spreading factor's windows
  // from the write count. Their gates pass the four edges after every CTRL
  // write, starting with the first edge that sees the new enables.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
    end else if (ctrl_write) begin
      settle <= '1;
    end else if (settle != '0) begin
      settle <= settle - 2'd1;
    end
  end

  assign settling = ctrl_write || settle != '0;

  // requests ahead of each unit's input
  // The requests lead their unit's first input by one edge and the enable
  // flop adds one more. A channel sample reaches the discriminator and the
  // ring two edges after chan_soon, a frequency the detectors two edges after
  // freq_soon. The scheduler counts ring writes, so while chirp detection is
  // enabled its gate passes the edge after write_count advances and the two
  // that may start a load.
  assign sample_next = freq_soon || freq_valid;
  assign chirp_write = chirp_enable && (ring_writing || ring_written);

  // gate enables
  // every enable is high in reset so that synchronous clears act
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fe_enable        <= 1'b1;
      fe_active        <= 1'b1;
      disc_enable      <= 1'b1;
      lane_gate_enable <= '1;
      dsss_gate_enable <= 1'b1;
      replay_enable    <= 1'b1;
      dechirp_enable   <= 1'b1;
      fft_enable       <= 1'b1;
      peak_enable      <= 1'b1;
      event_enable     <= 1'b1;
      regs_enable      <= 1'b1;
    end else begin
      fe_enable        <= front || gain_write;
      fe_active        <= front;
      disc_enable      <= chan_soon || chan_valid || disc_busy;
      lane_gate_enable <= (sample_next ? lane_enable : '0) | lane_busy | {LANES{settling}};
      dsss_gate_enable <= (sample_next && dsss_enable) || dsss_busy || settling;
      replay_enable    <= chan_soon || chan_valid || ring_writing || replay_busy || rpl_req_pending;
      dechirp_enable   <= chirp_write || dechirp_busy || fft_busy || regs_busy || settling;
      fft_enable       <= fft_busy || dechirp_busy;
      peak_enable      <= fft_search || peak_busy || regs_busy || settling;
      event_enable     <= src_valid || event_busy || regs_busy;
      regs_enable      <= regs_busy;
    end
  end

  // first sample after idle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fe_resume <= 1'b0;
    end else begin
      fe_resume <= adc_strobe && !fe_active;
    end
  end

  // clock gates
  pdet_clock_gate u_gate_fe (
    .clk       (clk),
    .enable    (fe_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_fe)
  );

  pdet_clock_gate u_gate_disc (
    .clk       (clk),
    .enable    (disc_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_disc)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pdet_clock_gate u_gate_lane (
      .clk       (clk),
      .enable    (lane_gate_enable[lane]),
      .scan_en   (scan_en),
      .gated_clk (clk_lane[lane])
    );
  end

  pdet_clock_gate u_gate_dsss (
    .clk       (clk),
    .enable    (dsss_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_dsss)
  );

  pdet_clock_gate u_gate_replay (
    .clk       (clk),
    .enable    (replay_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_replay)
  );

  pdet_clock_gate u_gate_dechirp (
    .clk       (clk),
    .enable    (dechirp_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_dechirp)
  );

  pdet_clock_gate u_gate_fft (
    .clk       (clk),
    .enable    (fft_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_fft)
  );

  pdet_clock_gate u_gate_peak (
    .clk       (clk),
    .enable    (peak_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_peak)
  );

  pdet_clock_gate u_gate_event (
    .clk       (clk),
    .enable    (event_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_event)
  );

  pdet_clock_gate u_gate_regs (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_regs)
  );

endmodule
