module pdet_freq_disc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] in_index,
  output logic        out_valid,
  output logic        out_soon,
  output logic [15:0] out_freq,
  output logic [31:0] out_index,
  output logic        busy
);

  function automatic logic [15:0] angle(input logic [3:0] iteration);
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  // sample and its predecessor, reduced to 12 bits
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= 12'sd0;
      current_q <= 12'sd0;
    end else if (in_valid) begin
      current_i <= in_i[15:4];
      current_q <= in_q[15:4];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_index <= in_index;
    end
  end

  // sequence
  // steps 0 to 11 multiply bit-serially, step 12 folds re < 0 over,
  // then 14 rotations follow, one a cycle. busy ends with the last rotation,
  // and out_soon leads out_valid by one edge to wake the detectors.
  logic       running;
  logic       rotating;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotating <= 1'b0;
      step <= 4'd0;
      out_valid <= 1'b0;
      busy <= 1'b0;
      out_soon <= 1'b0;
    end else begin
      busy <= in_valid | (running & ~(rotating & step == 4'd13));
      out_soon <= running & rotating & (step == 4'd12);
      out_valid <= running & rotating & (step == 4'd13);
      if (in_valid) begin
        running <= 1'b1;
        rotating <= 1'b0;
        step <= 4'd0;
      end else if (running) begin
        if (!rotating && step == 4'd12) begin
          rotating <= 1'b1;
          step <= 4'd0;
        end else if (rotating && step == 4'd13) begin
          running <= 1'b0;
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  logic multiplying;
  logic first;
  logic fold;
  logic iterate;

  assign multiplying = running & ~rotating & (step != 4'd12);
  assign first = (step == 4'd0);
  assign fold = running & ~rotating & (step == 4'd12);
  assign iterate = running & rotating;

  // re = a_i*b_i + a_q*b_q and im = a_q*b_i - a_i*b_q are built by Horner's
  // rule over the bits of b, most significant first, with the sign bit
  // weighted negative. the predecessor is shifted out as it is used.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_i <= current_i;
      previous_q <= current_q;
    end else if (multiplying) begin
      previous_i <= previous_i <<< 1;
      previous_q <= previous_q <<< 1;
    end
  end

  logic               bit_i;
  logic               bit_q;
  logic signed [12:0] term_re;
  logic signed [12:0] term_im;

  assign bit_i = previous_i[11];
  assign bit_q = previous_q[11];

  always_comb begin
    case ({bit_i, bit_q})
      2'b00:   term_re = 13'sd0;
      2'b10:   term_re = 13'(current_i);
      2'b01:   term_re = 13'(current_q);
      default: term_re = 13'(current_i) + 13'(current_q);
    endcase
    case ({bit_i, bit_q})
      2'b00:   term_im = 13'sd0;
      2'b10:   term_im = 13'(current_q);
      2'b01:   term_im = 13'(current_i);
      default: term_im = 13'(current_i) - 13'(current_q);
    endcase
  end

  // x, y and z
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic        [15:0] z;
  logic               re_negative;
  logic               y_negative;

  assign re_negative = x[26];
  assign y_negative = y[26];

  // each adder takes base + (addend ^ mask) + subtract as one 28-bit sum
  logic signed [26:0] x_base;
  logic signed [26:0] x_addend;
  logic               x_subtract;
  logic signed [26:0] y_base;
  logic signed [26:0] y_addend;
  logic               y_subtract;
  logic        [27:0] x_sum;
  logic        [27:0] y_sum;

  always_comb begin
    x_base = x;
    x_addend = y >>> step;
    x_subtract = y_negative;
    y_base = y;
    y_addend = x >>> step;
    y_subtract = ~y_negative;
    if (fold) begin
      x_base = 27'sd0;
      x_addend = x;
      x_subtract = re_negative;
      y_base = 27'sd0;
      y_addend = y;
      y_subtract = re_negative;
    end else if (!rotating) begin
      x_base = first ? 27'sd0 : x <<< 1;
      x_addend = 27'(term_re);
      x_subtract = first;
      y_base = first ? 27'sd0 : y <<< 1;
      y_addend = 27'(term_im);
      y_subtract = first ^ bit_q;
    end
  end

  assign x_sum = {x_base, x_subtract} + {x_addend ^ {27{x_subtract}}, x_subtract};
  assign y_sum = {y_base, y_subtract} + {y_addend ^ {27{y_subtract}}, y_subtract};

  always_ff @(posedge clk) begin
    if (running) begin
      x <= x_sum[27:1];
      y <= y_sum[27:1];
    end
  end

  // angle, z +/- angle as one 17-bit sum
  logic [15:0] z_addend;
  logic [16:0] z_sum;

  assign z_addend = angle(step) ^ {16{y_negative}};
  assign z_sum = {z, y_negative} + {z_addend, y_negative};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= 16'd0;
    end else if (fold) begin
      z <= {re_negative, 15'd0};
    end else if (iterate) begin
      z <= z_sum[16:1];
    end
  end

  assign out_freq = z;

endmodule
