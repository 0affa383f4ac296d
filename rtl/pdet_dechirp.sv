module pdet_dechirp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   sf_enable,
  input  logic [1:0]   dsel,
  input  logic [31:0]  write_count,

  output logic         window_read,
  output logic [8:0]   window_addr,
  input  logic         window_grant,
  input  logic [127:0] window_data,

  input  logic         buffer_free [2],
  output logic         job_start,
  output logic         job_buffer,
  output logic [1:0]   job_sf,
  output logic [31:0]  job_end_index,
  input  logic         job_ready,
  output logic         load_write,
  output logic         load_buffer,
  output logic [8:0]   load_addr,
  output logic [31:0]  load_data,

  input  logic         twiddle_read,
  input  logic [9:0]   twiddle_angle,
  output logic         twiddle_grant,
  output logic [31:0]  twiddle_data,

  output logic         cmul_request,
  output logic [31:0]  cmul_operand,
  input  logic         product_valid,
  input  logic [65:0]  product_re,
  input  logic [65:0]  product_im,

  input  logic         table_req,
  input  logic         table_write,
  input  logic [7:0]   table_addr,
  input  logic [31:0]  table_wdata,
  output logic         table_ack,
  output logic [31:0]  table_rdata,

  output logic         missed,
  input  logic         missed_clear,
  output logic         busy
);

  // scheduler
  logic [31:0]        count_seen;
  logic [3:0]         arrivals;
  logic [1:0]         dshift;
  logic [2:0]         sf_on;
  logic [11:0]        fill [3];
  logic [11:0]        period [3];
  logic [11:0]        low_mask [3];
  logic [11:0]        three_periods [3];
  logic [11:0]        fill_init [3];
  logic [2:0]         enabled;
  logic [2:0]         ready;
  logic [2:0]         over;
  logic [2:0]         candidate;
  logic [2:0]         skip;
  logic [2:0]         pick;
  logic [2:0]         take;
  logic               fill_ge_21;
  logic               fill_ge_20;
  logic               fill_ge_10;
  logic               commit;
  logic [11:0]        fill_pick;
  logic [31:0]        first_sample;

  // loader
  logic               job_busy;
  logic               end_pending;
  logic               loading;
  logic               first;
  logic               full_snap;
  logic               parity_snap;
  logic [1:0]         load_shift;
  logic [8:0]         point;
  logic [1:0]         phase;
  logic [9:0]         square;
  logic [9:0]         phi;
  logic [8:0]         point_mask;
  logic               last_phase;
  logic               intact;
  logic               group_ok;
  logic               abort;
  logic               point_ok;
  logic               point_last;
  logic               loading_next;
  logic [8:0]         point_adv;
  logic [9:0]         square_adv;
  logic [9:0]         scaled_adv;
  logic [9:0]         phi_adv;

  // point pipeline
  logic [2:0]         point_valid;
  logic [1:0]         point_phase [3];
  logic [1:0]         group_valid;
  logic [31:0]        decimated [4];
  logic [16:0]        pair_low_re;
  logic [16:0]        pair_low_im;
  logic [16:0]        pair_high_re;
  logic [16:0]        pair_high_im;
  logic [15:0]        quad_re;
  logic [15:0]        quad_im;

  // multiply
  logic [17:0]        re_sum;
  logic [17:0]        im_sum;
  logic [8:0]         out_point;
  logic               out_last;
  logic               tail;

  // table
  logic               apb_go;
  logic               apb_flight;
  logic               table_enable;
  logic [7:0]         table_address;
  logic [31:0]        table_word;
  logic [1:0]         quadrant_read;    // with the table read
  logic [1:0]         quadrant_word;    // with the table word
  logic [15:0]        word_cos;
  logic [15:0]        word_sin;

  // windows
  // fill[s] counts the samples written since the first sample of the SF's
  // next window, which is ready at L and lost above 2048
  assign dshift   = dsel[1] ? 2'd2 : {1'b0, dsel[0]};
  assign arrivals = write_count[3:0] - count_seen[3:0];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      period[s]        = 12'd32 << (s + int'(dshift));
      low_mask[s]      = period[s] - 12'd1;
      three_periods[s] = period[s] + (period[s] << 1);
      enabled[s]       = sf_enable[s] & sf_on[s];
      ready[s]         = |(fill[s] & ~((period[s] << 2) - 12'd1));
      over[s]          = fill[s][11] & |fill[s][10:0];
      candidate[s]     = enabled[s] & ready[s] & ~over[s];
      skip[s]          = enabled[s] & over[s];

      // first window: the lowest whose last sample is still to come
      if (|write_count[31:12] || write_count[11:0] >= three_periods[s]) begin
        fill_init[s] = three_periods[s] + (write_count[11:0] & low_mask[s]);
      end else begin
        fill_init[s] = write_count[11:0];
      end
    end
  end

  // earliest deadline is the largest fill, ties to the higher SF
  assign fill_ge_21 = fill[2] >= fill[1];
  assign fill_ge_20 = fill[2] >= fill[0];
  assign fill_ge_10 = fill[1] >= fill[0];

  assign pick[2] = candidate[2] & (~candidate[1] | fill_ge_21) & (~candidate[0] | fill_ge_20);
  assign pick[1] = candidate[1] & (~candidate[2] | ~fill_ge_21) & (~candidate[0] | fill_ge_10);
  assign pick[0] = candidate[0] & (~candidate[2] | ~fill_ge_20) & (~candidate[1] | ~fill_ge_10);

  assign commit       = ~job_busy & (buffer_free[0] | buffer_free[1]) & |pick;
  assign take         = ({3{commit}} & pick) | skip;
  assign fill_pick    = ({12{pick[0]}} & fill[0]) | ({12{pick[1]}} & fill[1]) | ({12{pick[2]}} & fill[2]);
  assign first_sample = count_seen - 32'(fill_pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen <= '0;
      sf_on      <= '0;
      fill[0]    <= '0;
      fill[1]    <= '0;
      fill[2]    <= '0;
    end else begin
      count_seen <= write_count;
      sf_on      <= sf_enable;
      for (int s = 0; s < 3; s++) begin
        if (!sf_on[s]) begin
          fill[s] <= fill_init[s];
        end else begin
          fill[s] <= fill[s] + 12'(arrivals) - (take[s] ? period[s] : 12'd0);
        end
      end
    end
  end

  // load sequence
  // points leave in order, one a cycle, and only phase 0 of a group waits
  // for its window read
  assign point_mask = {job_sf[1], |job_sf, 7'h7f};
  assign last_phase = (phase == {~load_shift[1] & ~load_shift[0], ~load_shift[1]});

  // a full window loses its first sample at the next write, and a load whose
  // first read is granted after that write is dropped as missed
  assign intact       = ~(first & full_snap & (write_count[0] ^ parity_snap));
  assign group_ok     = window_read & window_grant & intact;
  assign abort        = window_read & window_grant & ~intact;
  assign point_ok     = loading & (~window_read | group_ok);
  assign point_last   = point_ok & ((point | ~point_mask) == 9'h1ff);
  assign loading_next = commit | (loading & ~point_last & ~abort);

  // chirp phase (512*n*n/N - 512*n) mod 1024, from n*n mod 1024
  assign point_adv  = point + 9'd1;
  assign square_adv = square + {point, 1'b1};
  assign scaled_adv = square_adv << (2'd2 - job_sf);
  assign phi_adv    = {scaled_adv[9] ^ point_adv[0], scaled_adv[8:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      window_read <= 1'b0;
    end else begin
      loading     <= loading_next;
      window_read <= loading_next & (commit | (point_ok ? last_phase : window_read));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy    <= 1'b0;
      end_pending <= 1'b0;
      first       <= 1'b0;
      missed      <= 1'b0;
    end else begin
      if (commit) begin
        job_busy <= 1'b1;
      end else if (abort | (job_start & job_ready)) begin
        job_busy <= 1'b0;
      end
      end_pending <= commit;
      if (commit) begin
        first <= 1'b1;
      end else if (point_ok) begin
        first <= 1'b0;
      end
      missed <= (missed & ~missed_clear) | |skip | abort;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      job_sf        <= pick[2] ? 2'd2 : {1'b0, pick[1]};
      job_buffer    <= ~buffer_free[0];
      job_end_index <= first_sample;
      window_addr   <= first_sample[10:2];
      load_shift    <= dshift;
      full_snap     <= fill_pick == 12'h800;
      parity_snap   <= count_seen[0];
      point         <= '0;
      phase         <= '0;
      square        <= '0;
      phi           <= '0;
    end else begin
      if (end_pending) begin
        job_end_index <= job_end_index + (32'd128 << (3'(job_sf) + 3'(load_shift))) - 32'd1;
      end
      if (point_ok) begin
        point  <= point_adv;
        phase  <= last_phase ? 2'd0 : phase + 2'd1;
        square <= square_adv;
        phi    <= phi_adv;
        if (last_phase) begin
          window_addr <= window_addr + 9'd1;
        end
      end
    end
  end

  assign load_buffer = job_buffer;

  // group to points: D = 1 keeps the four samples, D = 2 two pair means,
  // D = 4 one mean of four
  assign pair_low_re  = {window_data[31], window_data[31:16]} + {window_data[63], window_data[63:48]};
  assign pair_low_im  = {window_data[15], window_data[15:0]} + {window_data[47], window_data[47:32]};
  assign pair_high_re = {window_data[95], window_data[95:80]} + {window_data[127], window_data[127:112]};
  assign pair_high_im = {window_data[79], window_data[79:64]} + {window_data[111], window_data[111:96]};
  assign quad_re      = 16'(({pair_low_re[16], pair_low_re} + {pair_high_re[16], pair_high_re}) >> 2);
  assign quad_im      = 16'(({pair_low_im[16], pair_low_im} + {pair_high_im[16], pair_high_im}) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      point_valid <= '0;
      load_write  <= 1'b0;
      tail        <= 1'b0;
      job_start   <= 1'b0;
    end else begin
      group_valid <= {group_valid[0], group_ok};
      point_valid <= {point_valid[1:0], point_ok};
      load_write  <= product_valid;
      tail        <= product_valid & out_last;
      if (tail) begin
        job_start <= 1'b1;
      end else if (job_ready) begin
        job_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    point_phase[0] <= phase;
    point_phase[1] <= point_phase[0];
    point_phase[2] <= point_phase[1];
    if (group_valid[1]) begin
      case (load_shift)
        2'd0:    decimated[0] <= window_data[31:0];
        2'd1:    decimated[0] <= {pair_low_re[16:1], pair_low_im[16:1]};
        default: decimated[0] <= {quad_re, quad_im};
      endcase
      if (load_shift == 2'd0) begin
        decimated[1] <= window_data[63:32];
      end else begin
        decimated[1] <= {pair_high_re[16:1], pair_high_im[16:1]};
      end
      decimated[2] <= window_data[95:64];
      decimated[3] <= window_data[127:96];
    end
  end

  function automatic logic [15:0] sat16(input logic [17:0] value);
    if (value[17] != value[16] || value[17] != value[15]) begin
      sat16 = {value[17], {15{~value[17]}}};
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // downchirp multiply
  // the point meets its chirp value three edges after the table grant, and
  // the product returns two edges later as sum and carry words
  assign cmul_request = point_valid[2];
  assign cmul_operand = decimated[point_phase[2]];

  assign re_sum = 18'((product_re[65:33] + product_re[32:0] + 33'd16384) >> 15);
  assign im_sum = 18'((product_im[65:33] + product_im[32:0] + 33'd16384) >> 15);

  function automatic logic [8:0] bitrev(input logic [8:0] value, input logic [1:0] sf);
    logic [8:0] reversed;
    for (int b = 0; b < 9; b++) begin
      reversed[b] = value[8 - b];
    end
    bitrev = reversed >> (2'd2 - sf);
  endfunction

  assign out_last = (out_point | ~point_mask) == 9'h1ff;

  always_ff @(posedge clk) begin
    if (commit) begin
      out_point <= '0;
    end else if (product_valid) begin
      out_point <= out_point + 9'd1;
    end
    load_data <= {sat16(re_sum), sat16(im_sum)};
    load_addr <= bitrev(out_point, job_sf);
  end

  // table port: window load, then the FFT, then APB
  assign apb_go        = table_req & ~loading & ~twiddle_read & ~apb_flight & ~table_ack;
  assign twiddle_grant = twiddle_read & ~loading;
  assign table_enable  = loading | twiddle_read | apb_go;

  always_comb begin
    if (loading) begin
      table_address = phi[7:0];
    end else if (twiddle_read) begin
      table_address = twiddle_angle[7:0];
    end else begin
      table_address = table_addr;
    end
  end

  pdet_sram_1p256x32 u_table (
    .clk   (clk),
    .enable(table_enable),
    .write (apb_go & table_write),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_word)
  );

  assign table_rdata = table_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_flight <= 1'b0;
      table_ack  <= 1'b0;
    end else begin
      apb_flight <= apb_go;
      table_ack  <= apb_flight;
    end
  end

  // quadrant rotation, shared by loads and twiddles
  assign word_cos = table_word[31:16];
  assign word_sin = table_word[15:0];

  always_ff @(posedge clk) begin
    quadrant_read <= loading ? phi[9:8] : twiddle_angle[9:8];
    quadrant_word <= quadrant_read;
    case (quadrant_word)
      2'd0:    twiddle_data <= {word_cos, word_sin};
      2'd1:    twiddle_data <= {-word_sin, word_cos};
      2'd2:    twiddle_data <= {-word_cos, -word_sin};
      default: twiddle_data <= {word_sin, -word_cos};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= loading | job_busy | |(enabled & ready) | table_req | apb_flight | table_ack | twiddle_read;
    end
  end

endmodule
