module pdet_chan_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  output logic        out_valid,
  output logic        out_soon,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [31:0] out_index
);

  localparam logic signed [26:0] ROUND_HALF = 27'sd512;

  function automatic logic signed [9:0] tap(input logic [4:0] number);
    case (number)
      5'd0:    tap = -10'sd6;
      5'd1:    tap = -10'sd8;
      5'd2:    tap = -10'sd11;
      5'd3:    tap = -10'sd14;
      5'd4:    tap = -10'sd15;
      5'd5:    tap = -10'sd11;
      5'd6:    tap = 10'sd2;
      5'd7:    tap = 10'sd26;
      5'd8:    tap = 10'sd63;
      5'd9:    tap = 10'sd113;
      5'd10:   tap = 10'sd173;
      5'd11:   tap = 10'sd239;
      5'd12:   tap = 10'sd304;
      5'd13:   tap = 10'sd362;
      5'd14:   tap = 10'sd405;
      5'd15:   tap = 10'sd426;
      5'd16:   tap = 10'sd426;
      5'd17:   tap = 10'sd405;
      5'd18:   tap = 10'sd362;
      5'd19:   tap = 10'sd304;
      5'd20:   tap = 10'sd239;
      5'd21:   tap = 10'sd173;
      5'd22:   tap = 10'sd113;
      5'd23:   tap = 10'sd63;
      5'd24:   tap = 10'sd26;
      5'd25:   tap = 10'sd2;
      5'd26:   tap = -10'sd11;
      5'd27:   tap = -10'sd15;
      5'd28:   tap = -10'sd14;
      5'd29:   tap = -10'sd11;
      5'd30:   tap = -10'sd8;
      default: tap = -10'sd6;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      saturate = value[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // input position in the decimation block
  logic        [2:0]  phase;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic               clk_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd7;
    end else if (in_valid) begin
      phase <= phase + 3'd1;
    end
  end

  pdet_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // step sequence
  // steps 0 to 7 add the sample into the four open sums of I, then of Q.
  // at the end of a block step 8 turns the ring once more, so that the
  // oldest open sum is at the head again.
  logic       running;
  logic [3:0] step;
  logic       block_end;
  logic       multiply;
  logic       closing;

  assign block_end = (phase == 3'd7);
  assign multiply = running & ~step[3];
  assign closing = block_end & (step[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 4'd0;
    end else if (in_valid) begin
      running <= 1'b1;
      step <= 4'd0;
    end else if (running) begin
      step <= step + 4'd1;
      if (step == (block_end ? 4'd8 : 4'd7)) begin
        running <= 1'b0;
      end
    end
  end

  // multiply and add at the head of the ring
  // the sum of output n + d sits at ring position d for I and 4 + d for Q,
  // and takes tap 8*d + 7 - phase from this sample
  logic signed [26:0] partial [8];
  logic signed [9:0]  coefficient;
  logic signed [13:0] factor;
  logic signed [23:0] product;
  logic signed [26:0] total;
  logic signed [26:0] tail;

  // the tap of the next step is looked up a cycle early
  always_ff @(posedge clk) begin
    if (in_valid) begin
      coefficient <= tap({2'd0, ~(phase + 3'd1)});
    end else if (running) begin
      coefficient <= tap({step[1:0] + 2'd1, ~phase});
    end
  end

  // and so is its sample: I for steps 0 to 3, Q for steps 4 to 7
  logic [3:0] step_next;

  assign step_next = step + 4'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      factor <= in_i;
    end else if (running) begin
      factor <= step_next[2] ? sample_q : sample_i;
    end
  end

  assign product = factor * coefficient;
  assign total = partial[0] + 27'(product);

  always_comb begin
    if (!multiply) begin
      tail = partial[0];
    end else if (closing) begin
      tail = ROUND_HALF;
    end else begin
      tail = total;
    end
  end

  // open sums start at the rounding constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 8; position++) begin
        partial[position] <= ROUND_HALF;
      end
    end else if (running) begin
      for (int position = 0; position < 7; position++) begin
        partial[position] <= partial[position + 1];
      end
      partial[7] <= tail;
    end
  end

  // channel sample
  logic [15:0] channel;
  logic        clk_out_i;
  logic        clk_out_q;
  logic        clk_index;

  assign channel = saturate(total[26:10]);

  pdet_clock_gate u_gate_out_i (
    .clk       (clk),
    .enable    (multiply & closing & ~step[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_out_i)
  );

  pdet_clock_gate u_gate_out_q (
    .clk       (clk),
    .enable    (multiply & closing & step[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_out_q)
  );

  always_ff @(posedge clk_out_i) begin
    out_i <= channel;
  end

  always_ff @(posedge clk_out_q) begin
    out_q <= channel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= multiply & closing & step[2];
    end
  end

  // channel index
  pdet_clock_gate u_gate_index (
    .clk       (clk),
    .enable    (out_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 32'd0;
    end else begin
      out_index <= out_index + 32'd1;
    end
  end

  // high one edge ahead of out_valid, to wake the units that take the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_soon <= 1'b0;
    end else begin
      out_soon <= running & ~in_valid & block_end & (step == 4'd3);
    end
  end

endmodule
