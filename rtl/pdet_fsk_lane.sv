module pdet_fsk_lane
  import pdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_id,
  input  logic        enable,
  input  lane_cfg_t   cfg,
  input  logic        in_valid,
  input  logic [15:0] in_freq,
  input  logic [31:0] in_index,
  output logic        evt_valid,
  input  logic        evt_ack,
  output logic [63:0] evt_data,
  output logic        evt_drop,
  output logic        busy
);

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int n = 0; n < 8; n++) begin
      pairs[n] = {1'b0, bits[2 * n]} + {1'b0, bits[2 * n + 1]};
    end
    for (int n = 0; n < 4; n++) begin
      quads[n] = {1'b0, pairs[2 * n]} + {1'b0, pairs[2 * n + 1]};
    end
    for (int n = 0; n < 2; n++) begin
      octets[n] = {1'b0, quads[2 * n]} + {1'b0, quads[2 * n + 1]};
    end
    ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // a lane runs only while enable is high at this edge and the one before,
  // so the first edge after a rising enable clears it like a reset
  logic enabled;
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
    end
  end

  assign active = enable & enabled;

  // resampler
  logic [15:0] phase;
  logic [16:0] phase_sum;
  logic        take;

  assign phase_sum = {1'b0, phase} + {1'b0, cfg.step};
  assign take = in_valid & phase_sum[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (!active) begin
      phase <= 16'd0;
    end else if (in_valid) begin
      phase <= phase_sum[15:0];
    end
  end

  // matched filter over the last eight resampled values
  logic signed [15:0] history [8];
  logic signed [18:0] filtered;
  logic               value_valid;
  logic        [31:0] value_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        history[n] <= 16'sd0;
      end
      filtered <= 19'sd0;
      value_valid <= 1'b0;
    end else if (!active) begin
      for (int n = 0; n < 8; n++) begin
        history[n] <= 16'sd0;
      end
      filtered <= 19'sd0;
      value_valid <= 1'b0;
    end else begin
      value_valid <= take;
      if (take) begin
        history[0] <= in_freq;
        for (int n = 1; n < 8; n++) begin
          history[n] <= history[n - 1];
        end
        filtered <= filtered + 19'(signed'(in_freq)) - 19'(history[7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      value_index <= in_index;
    end
  end

  // timing recovery
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  interval;
  logic [3:0]  interval_next;
  logic        decide;
  logic        mid_negative;
  logic        mid_nonzero;
  logic        previous_negative;
  logic        value_negative;
  logic [18:0] magnitude;

  assign count_next = count + 4'd1;
  assign decide = value_valid & (count_next == interval);
  assign value_negative = filtered[18];
  assign magnitude = value_negative ? 19'(-filtered) : 19'(filtered);

  // mid on the side of the new value means the crossing came early in the
  // symbol, so the next interval is shortened, on the side of the previous
  // value stretched
  always_comb begin
    if (value_negative == previous_negative) begin
      interval_next = 4'd8;
    end else if (mid_nonzero && mid_negative == value_negative) begin
      interval_next = 4'd7;
    end else if (mid_nonzero) begin
      interval_next = 4'd9;
    end else begin
      interval_next = 4'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      interval <= 4'd8;
      previous_negative <= 1'b0;
    end else if (!active) begin
      count <= 4'd0;
      interval <= 4'd8;
      previous_negative <= 1'b0;
    end else if (value_valid) begin
      count <= decide ? 4'd0 : count_next;
      if (decide) begin
        interval <= interval_next;
        previous_negative <= value_negative;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && count_next == 4'd4) begin
      mid_negative <= value_negative;
      mid_nonzero <= |filtered;
    end
  end

  // slicer, the newest decision in bit 0
  // no detection is made before 32 decisions, so these need no reset
  logic [31:0] signs;
  logic [31:0] magnitudes;

  always_ff @(posedge clk) begin
    if (decide) begin
      signs <= {signs[30:0], ~value_negative};
      magnitudes <= {magnitudes[30:0], cfg.four_level & (magnitude >= 19'(cfg.level))};
    end
  end

  // sync word errors, 16 bits a cycle
  logic [63:0] difference;
  logic [15:0] difference_group;
  logic        counting;
  logic [1:0]  group;
  logic [6:0]  errors;
  logic        judging;

  assign difference = {cfg.four_level ? (magnitudes ^ cfg.sync_mag) : 32'd0, signs ^ cfg.sync_sign};
  assign difference_group = difference[16 * group +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      group <= 2'd0;
      judging <= 1'b0;
    end else if (!active) begin
      counting <= 1'b0;
      group <= 2'd0;
      judging <= 1'b0;
    end else begin
      judging <= counting & (group == 2'd3);
      if (decide) begin
        counting <= 1'b1;
      end else if (counting) begin
        group <= group + 2'd1;
        if (group == 2'd3) begin
          counting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      errors <= ((group == 2'd0) ? 7'd0 : errors) + 7'(ones(difference_group));
    end
  end

  // detection
  // decisions counts from reset, enable or the last detection and stops at
  // 32, which serves both the 32-decision start and the hold-off
  logic [5:0] decisions;
  logic       detect;

  assign detect = judging & decisions[5] & (errors <= {1'b0, cfg.max_errors});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= 6'd0;
    end else if (!active) begin
      decisions <= 6'd0;
    end else if (detect) begin
      decisions <= 6'd0;
    end else if (decide && !decisions[5]) begin
      decisions <= decisions + 6'd1;
    end
  end

  // record
  logic [6:0]  record_errors;
  logic [31:0] record_index;
  logic        record_load;

  assign record_load = detect & (~evt_valid | evt_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_drop <= 1'b0;
    end else if (!active) begin
      evt_valid <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      evt_drop <= detect & evt_valid & ~evt_ack;
      if (record_load) begin
        evt_valid <= 1'b1;
      end else if (evt_ack) begin
        evt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_errors <= errors;
      record_index <= value_index;
    end
  end

  assign evt_data = {KIND_FSK, lane_id, 16'd0, 1'b0, record_errors, record_index};

  // a value in flight, a record waiting or a drop pulse to end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (!active) begin
      busy <= 1'b0;
    end else begin
      busy <= take | value_valid | counting | record_load | (evt_valid & ~evt_ack);
    end
  end

endmodule
