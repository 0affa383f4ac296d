module pdet_peak
  import pdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  sf_enable,
  input  logic [1:0]  dsel,
  input  logic [7:0]  threshold,
  input  logic [3:0]  repeats,

  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [8:0]  bin_index_a,
  input  logic [31:0] bin_data_a,
  input  logic [8:0]  bin_index_b,
  input  logic [31:0] bin_data_b,
  input  logic [1:0]  bin_sf,
  input  logic [31:0] bin_end_index,

  input  logic        hist_req,
  input  logic [8:0]  hist_addr,
  output logic        hist_ack,
  output logic [31:0] hist_rdata,

  output logic        evt_valid,
  input  logic        evt_ack,
  output logic [63:0] evt_data,
  output logic        evt_drop,
  output logic        busy
);

  // window
  logic        window_open;
  logic        window_fetch;
  logic [1:0]  window_sf;
  logic [31:0] window_end;
  logic [14:0] window_number;
  logic [2:0]  period_shift;
  logic [14:0] period_count;
  logic        window_enabled;
  logic [8:0]  bin_mask;

  // per sf state, last window number with the windows processed and detected behind it
  logic [14:0] last_window [3];
  logic [3:0]  processed [3];
  logic [2:0]  detected [3];
  logic [14:0] window_gap;
  logic        gap_small;
  logic [3:0]  processed_sel;
  logic [2:0]  detected_sel;
  logic [4:1]  processed_moved;
  logic [3:1]  detected_moved;

  // context of the current window
  logic        link_processed;
  logic        recent_detect;
  logic [3:1]  next_processed;
  logic [2:1]  next_detected;
  logic [2:0]  fetch;
  logic        prev_candidate;
  logic [3:0]  prev_run_next;
  logic [8:0]  prev_bin;

  // bins
  logic        mag_valid;
  logic        mag_first;
  logic        mag_last;
  logic [16:0] mag_a;
  logic [16:0] mag_b;
  logic [8:0]  index_a;
  logic [8:0]  index_b;
  logic        pick_b;
  logic [16:0] pick_mag;
  logic [8:0]  pick_index;
  logic        take;
  logic [16:0] best_mag;
  logic [8:0]  best_index;
  logic [25:0] mag_sum;

  // decision
  logic        decide1;
  logic        decide2;
  logic        decide3;
  logic [16:0] noise_floor;
  logic [7:0]  threshold_q;
  logic        link;
  logic [8:0]  bin_offset;
  logic [8:0]  bin_distance;
  logic [24:0] floor_scaled;
  logic [3:0]  run_if_candidate;
  logic        candidate;
  logic [3:0]  run;
  logic        detect;
  logic        candidate_q;
  logic [3:0]  run_q;

  // event record fields
  logic [1:0]  evt_sf;
  logic [14:0] evt_peak;
  logic [8:0]  evt_bin;
  logic [31:0] evt_index;
  logic        record_enabled;
  logic        record_free;

  // bin history ports
  logic        hist0_enable;
  logic        hist0_write;
  logic [7:0]  hist0_addr;
  logic [31:0] hist0_wdata;
  logic [31:0] hist0_rdata;
  logic        hist1_enable;
  logic        hist1_write;
  logic [7:0]  hist1_addr;
  logic [31:0] hist1_wdata;
  logic [31:0] hist1_rdata;
  logic        peak_read;
  logic        peak_write;
  logic        host_read;
  logic        host_sent;
  logic        host_wait;
  logic        host_from_h1;
  logic        host_busy;

  function automatic logic [16:0] magnitude(input logic [31:0] sample);
    magnitude = 17'(sample[31:16] ^ {16{sample[31]}}) + 17'(sample[15:0] ^ {16{sample[15]}})
              + 17'(sample[31]) + 17'(sample[15]);
  endfunction

  // window number w = (end + 1) / P - 4 with P = N * D / 4, and end + 1 is a multiple of P
  assign period_shift = {1'b0, bin_sf} + {1'b0, dsel[1], dsel[0] & ~dsel[1]};

  always_comb begin
    case (period_shift)
      3'd0:    period_count = bin_end_index[19:5];
      3'd1:    period_count = bin_end_index[20:6];
      3'd2:    period_count = bin_end_index[21:7];
      3'd3:    period_count = bin_end_index[22:8];
      default: period_count = bin_end_index[23:9];
    endcase
  end

  always_comb begin
    case (window_sf)
      2'd0:    window_enabled = sf_enable[0];
      2'd1:    window_enabled = sf_enable[1];
      default: window_enabled = sf_enable[2];
    endcase
  end

  assign bin_mask = {window_sf[1], |window_sf, 7'h7f};

  always_ff @(posedge clk) begin
    if (bin_valid && bin_first) begin
      window_sf     <= bin_sf;
      window_end    <= bin_end_index;
      window_number <= period_count - 15'd3;
    end
  end

  // history of windows w-4 to w-1, seen from the last processed window
  assign processed_sel = processed[window_sf];
  assign detected_sel  = detected[window_sf];
  assign window_gap    = window_number - last_window[window_sf];
  assign gap_small     = (window_gap[14:3] == 12'd0);

  // bit t of the moved masks stands for window w-t
  always_comb begin
    processed_moved = 4'd0;
    detected_moved  = 3'd0;
    if (gap_small) begin
      case (window_gap[2:0])
        3'd1: begin
          processed_moved = processed_sel;
          detected_moved  = detected_sel;
        end
        3'd2: begin
          processed_moved = {processed_sel[2:0], 1'b0};
          detected_moved  = {detected_sel[1:0], 1'b0};
        end
        3'd3: begin
          processed_moved = {processed_sel[1:0], 2'b00};
          detected_moved  = {detected_sel[0], 2'b00};
        end
        3'd4: begin
          processed_moved = {processed_sel[0], 3'b000};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open    <= 1'b0;
      window_fetch   <= 1'b0;
      fetch          <= 3'd0;
      link_processed <= 1'b0;
      recent_detect  <= 1'b0;
      next_processed <= 3'd0;
      next_detected  <= 2'd0;
    end else begin
      window_fetch <= bin_valid && bin_first;
      fetch        <= {fetch[1:0], window_fetch};

      if (bin_valid && bin_first) begin
        window_open <= 1'b1;
      end else if (decide3) begin
        window_open <= 1'b0;
      end

      // a disabled sf forgets this window's past as well
      if (window_open && !window_enabled) begin
        link_processed <= 1'b0;
        recent_detect  <= 1'b0;
        next_processed <= 3'd0;
        next_detected  <= 2'd0;
      end else if (window_fetch) begin
        link_processed <= processed_moved[4];
        recent_detect  <= |detected_moved;
        next_processed <= processed_moved[3:1];
        next_detected  <= detected_moved[2:1];
      end
    end
  end

  // entry of window w-4, read once the window number is known
  always_ff @(posedge clk) begin
    if (fetch[2]) begin
      prev_candidate <= hist0_rdata[31];
      prev_run_next  <= (hist0_rdata[30:27] == 4'd15) ? 4'd15 : hist0_rdata[30:27] + 4'd1;
      prev_bin       <= hist0_rdata[26:18];
    end
  end

  // magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
      mag_last  <= 1'b0;
    end else begin
      mag_valid <= bin_valid;
      mag_first <= bin_valid && bin_first;
      mag_last  <= bin_valid && bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      mag_a   <= magnitude(bin_data_a);
      mag_b   <= magnitude(bin_data_b);
      index_a <= bin_index_a;
      index_b <= bin_index_b;
    end
  end

  // strongest bin, first in arrival order on a tie
  assign pick_b     = mag_b > mag_a;
  assign pick_mag   = pick_b ? mag_b : mag_a;
  assign pick_index = pick_b ? index_b : index_a;
  assign take       = mag_first || (pick_mag > best_mag);

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      if (take) begin
        best_mag   <= pick_mag;
        best_index <= pick_index;
      end
      mag_sum <= (mag_first ? 26'd0 : mag_sum) + 26'(mag_a) + 26'(mag_b);
    end
  end

  // floor, threshold product and candidate test
  assign bin_offset   = best_index - prev_bin;
  assign bin_distance = bin_offset & bin_mask;
  assign link         = link_processed && prev_candidate
                      && ((bin_distance == 9'd0) || (bin_distance == 9'd1) || (bin_distance == bin_mask));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide1 <= 1'b0;
      decide2 <= 1'b0;
      decide3 <= 1'b0;
    end else begin
      decide1 <= mag_valid && mag_last;
      decide2 <= decide1;
      decide3 <= decide2;
    end
  end

  // the sum and the sf hold until the next window's first bin, long after decide3
  always_comb begin
    case (window_sf)
      2'd0:    noise_floor = mag_sum[23:7];
      2'd1:    noise_floor = mag_sum[24:8];
      default: noise_floor = mag_sum[25:9];
    endcase
  end

  always_ff @(posedge clk) begin
    if (decide1) begin
      threshold_q      <= threshold;
      run_if_candidate <= link ? prev_run_next : 4'd1;
    end
    if (decide2) begin
      floor_scaled <= noise_floor * threshold_q;
    end
  end

  assign candidate = 25'({best_mag, 2'b00}) >= floor_scaled;
  assign run       = candidate ? run_if_candidate : 4'd0;
  assign detect    = window_enabled && (run == repeats) && !recent_detect;

  always_ff @(posedge clk) begin
    if (decide3) begin
      candidate_q <= candidate;
      run_q       <= run;
    end
  end

  // per sf state, held clear while the sf is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        last_window[k] <= 15'd0;
        processed[k]   <= 4'd0;
        detected[k]    <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (!sf_enable[k]) begin
          processed[k] <= 4'd0;
          detected[k]  <= 3'd0;
        end else if (decide3 && (window_sf == 2'(k))) begin
          last_window[k] <= window_number;
          processed[k]   <= {next_processed, 1'b1};
          detected[k]    <= {next_detected, detect};
        end
      end
    end
  end

  // event record, held until taken, and a detection meanwhile is dropped
  // a record whose sf is disabled while it waits is discarded
  always_comb begin
    case (evt_sf)
      2'd0:    record_enabled = sf_enable[0];
      2'd1:    record_enabled = sf_enable[1];
      default: record_enabled = sf_enable[2];
    endcase
  end

  assign record_free = !evt_valid || evt_ack || !record_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_drop  <= 1'b0;
    end else begin
      evt_drop <= decide3 && detect && !record_free;
      if (decide3 && detect && record_free) begin
        evt_valid <= 1'b1;
      end else if (record_free) begin
        evt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide3 && detect && record_free) begin
      evt_sf    <= window_sf;
      evt_peak  <= best_mag[16:2];
      evt_bin   <= best_index;
      evt_index <= window_end;
    end
  end

  assign evt_data = {KIND_CHIRP, 2'b00, evt_sf, evt_peak, evt_bin, evt_index};

  // bin history access, own read and write before the host
  assign peak_read  = window_fetch;
  assign peak_write = decide3 && window_enabled;
  assign host_busy  = host_sent || host_wait || hist_ack;
  assign host_read  = hist_req && !host_busy
                   && !(hist_addr[8] ? peak_write : (peak_read || peak_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist0_enable <= 1'b0;
      hist0_write  <= 1'b0;
      hist1_enable <= 1'b0;
      hist1_write  <= 1'b0;
    end else begin
      hist0_enable <= peak_read || peak_write || (host_read && !hist_addr[8]);
      hist0_write  <= peak_write;
      hist1_enable <= peak_write || (host_read && hist_addr[8]);
      hist1_write  <= peak_write;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_read) begin
      hist0_addr <= {window_sf, window_number[5:2] - 4'd1, window_number[1:0]};
    end else if (peak_write) begin
      hist0_addr <= {window_sf, window_number[5:0]};
    end else begin
      hist0_addr <= hist_addr[7:0];
    end
    hist1_addr <= peak_write ? {window_sf, window_number[5:0]} : hist_addr[7:0];
  end

  assign hist0_wdata = {candidate_q, run_q, best_index, 1'b0, best_mag};
  assign hist1_wdata = {window_number, noise_floor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_sent    <= 1'b0;
      host_wait    <= 1'b0;
      hist_ack     <= 1'b0;
      host_from_h1 <= 1'b0;
    end else begin
      host_sent <= host_read;
      host_wait <= host_sent;
      hist_ack  <= host_wait;
      if (host_read) begin
        host_from_h1 <= hist_addr[8];
      end
    end
  end

  assign hist_rdata = host_from_h1 ? hist1_rdata : hist0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= bin_valid || window_open || evt_valid || hist_req || host_busy
           || hist0_enable || hist1_enable;
    end
  end

  pdet_sram_1p256x32 u_hist0 (
    .clk    (clk),
    .enable (hist0_enable),
    .write  (hist0_write),
    .addr   (hist0_addr),
    .wdata  (hist0_wdata),
    .rdata  (hist0_rdata)
  );

  pdet_sram_1p256x32 u_hist1 (
    .clk    (clk),
    .enable (hist1_enable),
    .write  (hist1_write),
    .addr   (hist1_addr),
    .wdata  (hist1_wdata),
    .rdata  (hist1_rdata)
  );

endmodule
