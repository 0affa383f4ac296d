module pdet_agc (
  input  logic        clk,
  input  logic        clk_fe,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_strobe,
  input  logic        fe_resume,
  input  logic [15:0] agc_period,
  input  logic        agc_manual,
  input  logic [5:0]  agc_manual_gain,
  output logic [5:0]  agc_gain,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        busy
);

  localparam logic [23:0] POWER_STATE1 = 24'd2683044;
  localparam logic [23:0] POWER_STATE2 = 24'd1638400;
  localparam logic [23:0] POWER_STATE3 = 24'd1510441;
  localparam logic [23:0] POWER_STATE4 = 24'd727609;
  localparam logic [23:0] POWER_STATE5 = 24'd670761;
  localparam logic [23:0] POWER_STATE6 = 24'd168100;

  localparam logic [15:0] PEAK_FIRST  = 16'd16;
  localparam logic [15:0] PEAK_LAST   = 16'd60;
  localparam logic [15:0] FRAME_SHORT = 16'd64;

  // pin registers, edge 0
  // The sample registers load only at a strobe, through a gate on the
  // ungated clock. Its enable comes straight from the pin and is timed as a
  // clock-gating setup check within the input budget.
  logic        pin_strobe;
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        clk_pin;

  pdet_clock_gate u_gate_pin (
    .clk       (clk),
    .enable    (adc_strobe),
    .scan_en   (scan_en),
    .gated_clk (clk_pin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_strobe <= 1'b0;
    end else begin
      pin_strobe <= adc_strobe;
    end
  end

  always_ff @(posedge clk_pin) begin
    pin_i <= adc_i;
    pin_q <= adc_q;
  end

  // the mixer takes the sample straight from the pin registers at edge 1
  assign out_valid = pin_strobe;
  assign out_i = pin_i;
  assign out_q = pin_q;

  // squares, first half at edge 1
  // x*x = high*high*4096 + high*low*128 + low*low, and the outer terms do not overlap
  logic signed [10:0] i_high;
  logic        [5:0]  i_low;
  logic signed [10:0] q_high;
  logic        [5:0]  q_low;
  logic        [10:0] i_high_square;
  logic        [11:0] i_low_square;
  logic signed [11:0] i_cross_next;
  logic        [10:0] q_high_square;
  logic        [11:0] q_low_square;
  logic signed [11:0] q_cross_next;

  assign i_high = 11'(signed'(pin_i[11:6]));
  assign i_low = pin_i[5:0];
  assign q_high = 11'(signed'(pin_q[11:6]));
  assign q_low = pin_q[5:0];

  assign i_high_square = i_high * i_high;
  assign i_low_square = i_low * i_low;
  assign i_cross_next = i_high * signed'({1'b0, i_low});
  assign q_high_square = q_high * q_high;
  assign q_low_square = q_low * q_low;
  assign q_cross_next = q_high * signed'({1'b0, q_low});

  logic               part_valid;
  logic               part_resume;
  logic        [22:0] i_outer;
  logic signed [11:0] i_cross;
  logic        [22:0] q_outer;
  logic signed [11:0] q_cross;
  logic               clk_outer;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_resume <= 1'b0;
    end else begin
      part_valid <= pin_strobe;
      part_resume <= fe_resume;
    end
  end

  // Each data stage loads through its own gate, only when the stage before
  // it holds a sample, which is the only cycle in which its value is used.
  pdet_clock_gate u_gate_outer (
    .clk       (clk_fe),
    .enable    (pin_strobe),
    .scan_en   (scan_en),
    .gated_clk (clk_outer)
  );

  always_ff @(posedge clk_outer) begin
    i_outer <= {i_high_square, i_low_square};
    i_cross <= i_cross_next;
    q_outer <= {q_high_square, q_low_square};
    q_cross <= q_cross_next;
  end

  // squares, second half at edge 2
  logic        square_valid;
  logic        square_resume;
  logic [22:0] i_square;
  logic [22:0] q_square;
  logic        clk_square;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_resume <= 1'b0;
    end else begin
      square_valid <= part_valid;
      square_resume <= part_resume;
    end
  end

  pdet_clock_gate u_gate_square (
    .clk       (clk_fe),
    .enable    (part_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_square)
  );

  always_ff @(posedge clk_square) begin
    i_square <= i_outer + {{4{i_cross[11]}}, i_cross, 7'd0};
    q_square <= q_outer + {{4{q_cross[11]}}, q_cross, 7'd0};
  end

  // power at edge 3
  logic        power_valid;
  logic        power_resume;
  logic [23:0] power;
  logic        clk_power;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_resume <= 1'b0;
    end else begin
      power_valid <= square_valid;
      power_resume <= square_resume;
    end
  end

  pdet_clock_gate u_gate_power (
    .clk       (clk_fe),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_power)
  );

  always_ff @(posedge clk_power) begin
    power <= {1'b0, i_square} + {1'b0, q_square};
  end

  // gain-step compare at edge 4
  logic [2:0] power_state;

  always_comb begin
    if (power >= POWER_STATE1) begin
      power_state = 3'd1;
    end else if (power >= POWER_STATE2) begin
      power_state = 3'd2;
    end else if (power >= POWER_STATE3) begin
      power_state = 3'd3;
    end else if (power >= POWER_STATE4) begin
      power_state = 3'd4;
    end else if (power >= POWER_STATE5) begin
      power_state = 3'd5;
    end else if (power >= POWER_STATE6) begin
      power_state = 3'd6;
    end else begin
      power_state = 3'd7;
    end
  end

  logic       level_valid;
  logic       level_resume;
  logic [2:0] level;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_resume <= 1'b0;
    end else begin
      level_valid <= power_valid;
      level_resume <= power_resume;
    end
  end

  always_ff @(posedge clk_fe) begin
    level <= power_state;
  end

  // frame position and state update at edge 5
  // the peak is kept as the state it selects, which is the lowest over the
  // window because the table is monotonic
  logic [15:0] position;
  logic [15:0] position_now;
  logic [15:0] frame_last;
  logic [2:0]  peak;
  logic [2:0]  peak_with_sample;
  logic [2:0]  state;
  logic        clk_position;

  assign position_now = level_resume ? 16'd0 : position;
  assign frame_last = (agc_period < FRAME_SHORT) ? FRAME_SHORT - 16'd1 : agc_period - 16'd1;
  assign peak_with_sample = (level < peak) ? level : peak;

  pdet_clock_gate u_gate_position (
    .clk       (clk_fe),
    .enable    (level_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_n) begin
    if (!rst_n) begin
      position <= 16'd0;
    end else if (position_now >= frame_last) begin
      position <= 16'd0;
    end else begin
      position <= position_now + 16'd1;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 3'd7;
      state <= 3'd1;
    end else if (level_valid) begin
      if (position_now == 16'd0) begin
        peak <= 3'd7;
        state <= 3'd1;
      end else begin
        if (position_now >= PEAK_FIRST && position_now <= PEAK_LAST) begin
          peak <= peak_with_sample;
        end
        if (position_now == PEAK_LAST) begin
          state <= peak_with_sample;
        end
      end
    end
  end

  // gain code at edge 6
  logic [5:0] state_gain;

  always_comb begin
    case (state)
      3'd1:    state_gain = 6'd0;
      3'd2:    state_gain = 6'd14;
      3'd3:    state_gain = 6'd24;
      3'd4:    state_gain = 6'd25;
      3'd5:    state_gain = 6'd38;
      3'd6:    state_gain = 6'd39;
      default: state_gain = 6'd62;
    endcase
  end

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      agc_gain <= 6'd0;
    end else begin
      agc_gain <= agc_manual ? agc_manual_gain : state_gain;
    end
  end

  // a sample is held until the edge that takes its code into agc_gain
  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pin_strobe | part_valid | square_valid | power_valid | level_valid;
    end
  end

endmodule
