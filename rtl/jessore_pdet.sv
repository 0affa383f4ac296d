module jessore_pdet
  import pdet_pkg::*;
#(
  parameter int LANES = 3
) (
  // core clock and reset, rf side
  input  logic        clk,
  input  logic        rst_n,

  // rf neighbour
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_strobe,
  output logic [5:0]  agc_gain,

  // event records
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,

  // sample replay
  input  logic        rpl_req_valid,
  output logic        rpl_req_ready,
  input  logic [31:0] rpl_req_start,
  input  logic [11:0] rpl_req_count,
  output logic        rpl_valid,
  input  logic        rpl_ready,
  output logic [31:0] rpl_data,
  output logic        rpl_last,
  output logic        rpl_err,

  // host
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 9'd0;

  // clocks and resets
  logic             core_rst_n;
  logic             apb_rst_n;
  logic             apb_rst_seen_core;
  logic             core_rst_seen_apb;
  logic             clk_fe;
  logic             clk_disc;
  logic [LANES-1:0] clk_lane;
  logic             clk_dsss;
  logic             clk_replay;
  logic             clk_dechirp;
  logic             clk_fft;
  logic             clk_peak;
  logic             clk_event;
  logic             clk_regs;
  logic             fe_resume;

  // unit activity towards the clock gates
  logic             fe_busy;
  logic             disc_busy;
  logic [LANES-1:0] lane_busy;
  logic             dsss_busy;
  logic             replay_busy;
  logic             dechirp_busy;
  logic             fft_busy;
  logic             peak_busy;
  logic             event_busy;
  logic             regs_busy;
  logic             rpl_req_pending;
  logic             ctrl_write;
  logic             gain_write;
  logic             chan_soon;
  logic             freq_soon;
  logic             ring_writing;
  logic             ring_written;
  logic             fft_search;

  // configuration
  logic [LANES-1:0] lane_enable;
  lane_cfg_t        lane_cfg [LANES];
  logic             dsss_enable;
  logic [1:0]       dsss_rate;
  logic [5:0]       dsss_threshold;
  logic [31:0]      dsss_code;
  logic [2:0]       chirp_sf_enable;
  logic [1:0]       chirp_dsel;
  logic [7:0]       chirp_threshold;
  logic [3:0]       chirp_repeats;
  logic [15:0]      nco_inc;
  logic [15:0]      agc_period;
  logic             agc_manual;
  logic [5:0]       agc_manual_gain;

  // front end stream
  logic             adc_valid;
  logic [11:0]      adc_i_s;
  logic [11:0]      adc_q_s;
  logic             mix_valid;
  logic [13:0]      mix_i;
  logic [13:0]      mix_q;
  logic             chan_valid;
  logic [15:0]      chan_i;
  logic [15:0]      chan_q;
  logic [31:0]      chan_index;
  logic             freq_valid;
  logic [15:0]      freq;
  logic [31:0]      freq_index;

  // detector records towards the event arbiter
  localparam int SOURCES = LANES + 2;
  logic [SOURCES-1:0] src_valid;
  logic [SOURCES-1:0] src_ack;
  logic [SOURCES-1:0] src_drop;
  logic [63:0]        src_data [SOURCES];
  logic               evt_overflow;
  logic [15:0]        evt_drops;
  logic               evt_overflow_clear;

  // replay buffer towards the dechirper
  logic [31:0]      write_count;
  logic             window_read;
  logic [8:0]       window_addr;
  logic             window_grant;
  logic [127:0]     window_data;

  // chirp path
  logic             job_start;
  logic             job_buffer;
  logic [1:0]       job_sf;
  logic [31:0]      job_end_index;
  logic             job_ready;
  logic             load_write;
  logic             load_buffer;
  logic [8:0]       load_addr;
  logic [31:0]      load_data;
  logic             twiddle_read;
  logic [9:0]       twiddle_angle;
  logic             twiddle_grant;
  logic [31:0]      twiddle_data;
  logic             cmul_request [2];
  logic [31:0]      cmul_operand [2];
  logic             product_valid;
  logic             product_owner;
  logic [65:0]      product_re;
  logic [65:0]      product_im;
  logic             fft_buffer_free [2];
  logic             bin_valid;
  logic             bin_first;
  logic             bin_last;
  logic [8:0]       bin_index_a;
  logic [31:0]      bin_data_a;
  logic [8:0]       bin_index_b;
  logic [31:0]      bin_data_b;
  logic [1:0]       bin_sf;
  logic [31:0]      bin_end_index;
  logic             chirp_missed;
  logic             chirp_missed_clear;

  // register file towards the table and the bin history
  logic             table_req;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [31:0]      table_wdata;
  logic             table_ack;
  logic [31:0]      table_rdata;
  logic             hist_req;
  logic [8:0]       hist_addr;
  logic             hist_ack;
  logic [31:0]      hist_rdata;

  // apb crossing
  logic             xreq;
  logic             xack;
  logic             xwrite;
  logic [11:0]      xaddr;
  logic [31:0]      xwdata;
  logic [31:0]      xrdata;
  logic             xerr;

  pdet_power #(
    .LANES (LANES)
  ) u_power (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .adc_strobe        (adc_strobe),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .apb_rst_seen_core (apb_rst_seen_core),
    .core_rst_seen_apb (core_rst_seen_apb),
    .lane_enable       (lane_enable),
    .dsss_enable       (dsss_enable),
    .chirp_enable      (|chirp_sf_enable),
    .ctrl_write        (ctrl_write),
    .gain_write        (gain_write),
    .fe_busy           (fe_busy),
    .chan_soon         (chan_soon),
    .chan_valid        (chan_valid),
    .disc_busy         (disc_busy),
    .freq_soon         (freq_soon),
    .freq_valid        (freq_valid),
    .lane_busy         (lane_busy),
    .dsss_busy         (dsss_busy),
    .ring_writing      (ring_writing),
    .ring_written      (ring_written),
    .replay_busy       (replay_busy),
    .rpl_req_pending   (rpl_req_pending),
    .dechirp_busy      (dechirp_busy),
    .fft_busy          (fft_busy),
    .fft_search        (fft_search),
    .peak_busy         (peak_busy),
    .event_busy        (event_busy),
    .src_valid         (|src_valid),
    .regs_busy         (regs_busy),
    .fe_resume         (fe_resume),
    .clk_fe            (clk_fe),
    .clk_disc          (clk_disc),
    .clk_lane          (clk_lane),
    .clk_dsss          (clk_dsss),
    .clk_replay        (clk_replay),
    .clk_dechirp       (clk_dechirp),
    .clk_fft           (clk_fft),
    .clk_peak          (clk_peak),
    .clk_event         (clk_event),
    .clk_regs          (clk_regs)
  );

  pdet_agc u_agc (
    .clk             (clk),
    .clk_fe          (clk_fe),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .adc_strobe      (adc_strobe),
    .fe_resume       (fe_resume),
    .agc_period      (agc_period),
    .agc_manual      (agc_manual),
    .agc_manual_gain (agc_manual_gain),
    .agc_gain        (agc_gain),
    .out_valid       (adc_valid),
    .out_i           (adc_i_s),
    .out_q           (adc_q_s),
    .busy            (fe_busy)
  );

  pdet_mixer u_mixer (
    .clk       (clk_fe),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .nco_inc   (nco_inc),
    .in_valid  (adc_valid),
    .in_i      (adc_i_s),
    .in_q      (adc_q_s),
    .out_valid (mix_valid),
    .out_i     (mix_i),
    .out_q     (mix_q)
  );

  pdet_chan_filter u_chan_filter (
    .clk       (clk_fe),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mix_valid),
    .in_i      (mix_i),
    .in_q      (mix_q),
    .out_valid (chan_valid),
    .out_soon  (chan_soon),
    .out_i     (chan_i),
    .out_q     (chan_q),
    .out_index (chan_index)
  );

  pdet_freq_disc u_freq_disc (
    .clk       (clk_disc),
    .rst_n     (core_rst_n),
    .in_valid  (chan_valid),
    .in_i      (chan_i),
    .in_q      (chan_q),
    .in_index  (chan_index),
    .out_valid (freq_valid),
    .out_soon  (freq_soon),
    .out_freq  (freq),
    .out_index (freq_index),
    .busy      (disc_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pdet_fsk_lane u_lane (
      .clk       (clk_lane[lane]),
      .rst_n     (core_rst_n),
      .lane_id   (4'(lane)),
      .enable    (lane_enable[lane]),
      .cfg       (lane_cfg[lane]),
      .in_valid  (freq_valid),
      .in_freq   (freq),
      .in_index  (freq_index),
      .evt_valid (src_valid[lane]),
      .evt_ack   (src_ack[lane]),
      .evt_data  (src_data[lane]),
      .evt_drop  (src_drop[lane]),
      .busy      (lane_busy[lane])
    );
  end

  pdet_dsss_corr u_dsss (
    .clk       (clk_dsss),
    .rst_n     (core_rst_n),
    .enable    (dsss_enable),
    .rate      (dsss_rate),
    .threshold (dsss_threshold),
    .code      (dsss_code),
    .in_valid  (freq_valid),
    .in_freq   (freq),
    .in_index  (freq_index),
    .evt_valid (src_valid[LANES]),
    .evt_ack   (src_ack[LANES]),
    .evt_data  (src_data[LANES]),
    .evt_drop  (src_drop[LANES]),
    .busy      (dsss_busy)
  );

  pdet_replay u_replay (
    .clk             (clk),
    .clk_replay      (clk_replay),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (chan_valid),
    .wr_data         ({chan_i, chan_q}),
    .wr_index        (chan_index),
    .write_count     (write_count),
    .window_read     (window_read),
    .window_addr     (window_addr),
    .window_grant    (window_grant),
    .window_data     (window_data),
    .rpl_req_valid   (rpl_req_valid),
    .rpl_req_ready   (rpl_req_ready),
    .rpl_req_start   (rpl_req_start),
    .rpl_req_count   (rpl_req_count),
    .rpl_valid       (rpl_valid),
    .rpl_ready       (rpl_ready),
    .rpl_data        (rpl_data),
    .rpl_last        (rpl_last),
    .rpl_err         (rpl_err),
    .req_pending     (rpl_req_pending),
    .writing         (ring_writing),
    .written         (ring_written),
    .busy            (replay_busy)
  );

  pdet_dechirp u_dechirp (
    .clk             (clk_dechirp),
    .rst_n           (core_rst_n),
    .sf_enable       (chirp_sf_enable),
    .dsel            (chirp_dsel),
    .write_count     (write_count),
    .window_read     (window_read),
    .window_addr     (window_addr),
    .window_grant    (window_grant),
    .window_data     (window_data),
    .buffer_free     (fft_buffer_free),
    .job_start       (job_start),
    .job_buffer      (job_buffer),
    .job_sf          (job_sf),
    .job_end_index   (job_end_index),
    .job_ready       (job_ready),
    .load_write      (load_write),
    .load_buffer     (load_buffer),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .twiddle_read    (twiddle_read),
    .twiddle_angle   (twiddle_angle),
    .twiddle_grant   (twiddle_grant),
    .twiddle_data    (twiddle_data),
    .cmul_request    (cmul_request[0]),
    .cmul_operand    (cmul_operand[0]),
    .product_valid   (product_valid && !product_owner),
    .product_re      (product_re),
    .product_im      (product_im),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_ack       (table_ack),
    .table_rdata     (table_rdata),
    .missed          (chirp_missed),
    .missed_clear    (chirp_missed_clear),
    .busy            (dechirp_busy)
  );

  // one multiplier for both owners, on the dechirper's clock, which also runs
  // while the FFT is busy
  pdet_cmul u_cmul (
    .clk           (clk_dechirp),
    .rst_n         (core_rst_n),
    .request       (cmul_request),
    .operand       (cmul_operand),
    .twiddle       (twiddle_data),
    .product_valid (product_valid),
    .product_owner (product_owner),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  pdet_fft u_fft (
    .clk             (clk_fft),
    .rst_n           (core_rst_n),
    .job_start       (job_start),
    .job_buffer      (job_buffer),
    .job_sf          (job_sf),
    .job_end_index   (job_end_index),
    .job_ready       (job_ready),
    .buffer_free     (fft_buffer_free),
    .load_write      (load_write),
    .load_buffer     (load_buffer),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .twiddle_read    (twiddle_read),
    .twiddle_angle   (twiddle_angle),
    .twiddle_grant   (twiddle_grant),
    .cmul_request    (cmul_request[1]),
    .cmul_operand    (cmul_operand[1]),
    .product_re      (product_re),
    .product_im      (product_im),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_index_a     (bin_index_a),
    .bin_data_a      (bin_data_a),
    .bin_index_b     (bin_index_b),
    .bin_data_b      (bin_data_b),
    .bin_sf          (bin_sf),
    .bin_end_index   (bin_end_index),
    .busy            (fft_busy),
    .search          (fft_search)
  );

  pdet_peak u_peak (
    .clk             (clk_peak),
    .rst_n           (core_rst_n),
    .sf_enable       (chirp_sf_enable),
    .dsel            (chirp_dsel),
    .threshold       (chirp_threshold),
    .repeats         (chirp_repeats),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_index_a     (bin_index_a),
    .bin_data_a      (bin_data_a),
    .bin_index_b     (bin_index_b),
    .bin_data_b      (bin_data_b),
    .bin_sf          (bin_sf),
    .bin_end_index   (bin_end_index),
    .hist_req        (hist_req),
    .hist_addr       (hist_addr),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata),
    .evt_valid       (src_valid[LANES+1]),
    .evt_ack         (src_ack[LANES+1]),
    .evt_data        (src_data[LANES+1]),
    .evt_drop        (src_drop[LANES+1]),
    .busy            (peak_busy)
  );

  pdet_event #(
    .SOURCES (SOURCES)
  ) u_event (
    .clk            (clk_event),
    .rst_n          (core_rst_n),
    .src_valid      (src_valid),
    .src_ack        (src_ack),
    .src_data       (src_data),
    .src_drop       (src_drop),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .overflow       (evt_overflow),
    .drops          (evt_drops),
    .overflow_clear (evt_overflow_clear),
    .busy           (event_busy)
  );

  pdet_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (scan_en),
    .core_rst_seen_apb (core_rst_seen_apb),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .xreq              (xreq),
    .xwrite            (xwrite),
    .xaddr             (xaddr),
    .xwdata            (xwdata),
    .xack              (xack),
    .xrdata            (xrdata),
    .xerr              (xerr)
  );

  pdet_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .clk_regs           (clk_regs),
    .rst_n              (core_rst_n),
    .apb_rst_seen_core  (apb_rst_seen_core),
    .xreq               (xreq),
    .xwrite             (xwrite),
    .xaddr              (xaddr),
    .xwdata             (xwdata),
    .xack               (xack),
    .xrdata             (xrdata),
    .xerr               (xerr),
    .lane_enable        (lane_enable),
    .lane_cfg           (lane_cfg),
    .dsss_enable        (dsss_enable),
    .dsss_rate          (dsss_rate),
    .dsss_threshold     (dsss_threshold),
    .dsss_code          (dsss_code),
    .chirp_sf_enable    (chirp_sf_enable),
    .chirp_dsel         (chirp_dsel),
    .chirp_threshold    (chirp_threshold),
    .chirp_repeats      (chirp_repeats),
    .nco_inc            (nco_inc),
    .agc_period         (agc_period),
    .agc_manual         (agc_manual),
    .agc_manual_gain    (agc_manual_gain),
    .evt_overflow       (evt_overflow),
    .evt_drops          (evt_drops),
    .evt_overflow_clear (evt_overflow_clear),
    .chirp_missed       (chirp_missed),
    .chirp_missed_clear (chirp_missed_clear),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata),
    .hist_req           (hist_req),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_rdata         (hist_rdata),
    .busy               (regs_busy),
    .ctrl_write         (ctrl_write),
    .gain_write         (gain_write)
  );

endmodule
