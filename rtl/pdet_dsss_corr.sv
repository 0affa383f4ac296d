module pdet_dsss_corr
  import pdet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [1:0]  rate,
  input  logic [5:0]  threshold,
  input  logic [31:0] code,
  input  logic        in_valid,
  input  logic [15:0] in_freq,
  input  logic [31:0] in_index,
  output logic        evt_valid,
  input  logic        evt_ack,
  output logic [63:0] evt_data,
  output logic        evt_drop,
  output logic        busy
);

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [1:0] pairs [4];
    logic [2:0] quads [2];
    for (int n = 0; n < 4; n++) begin
      pairs[n] = {1'b0, bits[2 * n]} + {1'b0, bits[2 * n + 1]};
    end
    for (int n = 0; n < 2; n++) begin
      quads[n] = {1'b0, pairs[2 * n]} + {1'b0, pairs[2 * n + 1]};
    end
    ones = {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // the correlator runs only while enable is high at this edge and the one
  // before, so the first edge after a rising enable clears it like a reset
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

  // chip period counter, phase p samples at p * S
  logic [2:0] spread;
  logic [3:0] position;
  logic [3:0] hit;

  assign spread = {1'b0, rate} + 3'd1;
  assign hit[0] = (position == 4'd0);
  assign hit[1] = (position == {1'b0, spread});
  assign hit[2] = (position == {spread, 1'b0});
  assign hit[3] = (position == {1'b0, spread} + {spread, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
    end else if (!active) begin
      position <= 4'd0;
    end else if (in_valid) begin
      if (position >= {rate, 2'b11}) begin
        position <= 4'd0;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // sign histories, newest in bit 0
  // no phase detects before 32 shifts, so the histories need no reset
  logic [31:0] history [4];
  logic [5:0]  shifts [4];
  logic        shift;
  logic [1:0]  hit_phase;

  assign shift = in_valid & (|hit);

  always_comb begin
    hit_phase = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (hit[p]) begin
        hit_phase = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (in_valid && hit[p]) begin
        history[p] <= {history[p][30:0], ~in_freq[15]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        shifts[p] <= 6'd0;
      end
    end else if (!active) begin
      for (int p = 0; p < 4; p++) begin
        shifts[p] <= 6'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (in_valid && hit[p] && !shifts[p][5]) begin
          shifts[p] <= shifts[p] + 6'd1;
        end
      end
    end
  end

  // channel samples since the last detection, counting the current one.
  // it stops at 512, the longest hold-off, and starts there after a clear.
  logic [9:0] since;

  // match count, 8 bits a cycle
  logic [1:0]  phase;
  logic [31:0] value_index;
  logic        counting;
  logic [1:0]  group;
  logic [5:0]  match_count;
  logic        judging;
  logic [31:0] agreement;

  assign agreement = history[phase] ~^ code;

  always_ff @(posedge clk) begin
    if (shift) begin
      phase <= hit_phase;
      value_index <= in_index;
    end
  end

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
      if (shift) begin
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
      match_count <= ((group == 2'd0) ? 6'd0 : match_count) + 6'(ones(agreement[8 * group +: 8]));
    end
  end

  // detection
  logic detect;

  assign detect = judging & shifts[phase][5] & (since >= {spread, 7'd0}) & (match_count >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 10'd512;
    end else if (!active) begin
      since <= 10'd512;
    end else if (detect) begin
      since <= 10'd0;
    end else if (in_valid && !since[9]) begin
      since <= since + 10'd1;
    end
  end

  // record
  logic [1:0]  record_phase;
  logic [5:0]  record_match_count;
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
      record_phase <= phase;
      record_match_count <= match_count;
      record_index <= value_index;
    end
  end

  assign evt_data = {KIND_DSSS, 2'd0, record_phase, 16'd0, 2'd0, record_match_count, record_index};

  // a shift in flight, a record waiting or a drop pulse to end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (!active) begin
      busy <= 1'b0;
    end else begin
      busy <= shift | counting | record_load | (evt_valid & ~evt_ack);
    end
  end

endmodule
