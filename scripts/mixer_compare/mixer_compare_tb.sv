`timescale 1ns/1ps

module mixer_compare_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [15:0] nco_inc = 16'd0;
  reg         in_valid = 1'b0;
  reg  [11:0] in_i = 12'd0;
  reg  [11:0] in_q = 12'd0;

  wire        reference_valid;
  wire [13:0] reference_i;
  wire [13:0] reference_q;
  wire        design_valid;
  wire [13:0] design_i;
  wire [13:0] design_q;

  pdet_mixer_reference u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .nco_inc   (nco_inc),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (reference_valid),
    .out_i     (reference_i),
    .out_q     (reference_q)
  );

  pdet_mixer u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .nco_inc   (nco_inc),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (design_valid),
    .out_i     (design_i),
    .out_q     (design_q)
  );

  always #5 clk = ~clk;

  // spacing of in_valid, by section
  // Section 0 strobes every 12 cycles, section 1 at random gaps of 4 to 15
  // cycles, section 2 at gaps of 1 to 3, where the four products overlap.
  integer seed = 1;
  integer cycles = 0;
  integer section = 0;
  integer gap = 1;
  integer strobes = 0;
  integer outputs = 0;
  integer mismatches = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if ({design_valid, design_i, design_q} !== {reference_valid, reference_i, reference_q}) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10) begin
          $display("mismatch at cycle %0d: valid %b/%b i %h/%h q %h/%h", cycles,
                   reference_valid, design_valid, reference_i, design_i, reference_q, design_q);
        end
      end
      if (reference_valid === 1'b1) begin
        outputs = outputs + 1;
      end
    end

    in_i = $random(seed);
    in_q = $random(seed);
    if ($unsigned($random(seed)) % 64 == 0) begin
      nco_inc = $random(seed);
    end
    gap = gap - 1;
    in_valid = (gap == 0);
    if (in_valid) begin
      strobes = strobes + 1;
      case (section)
        0: gap = 12;
        1: gap = 4 + $unsigned($random(seed)) % 12;
        default: gap = 1 + $unsigned($random(seed)) % 3;
      endcase
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    #23 rst_n = 1'b1;
    repeat (60000) @(posedge clk);
    section = 1;
    repeat (60000) @(posedge clk);

    // reset in the middle of a sample
    @(negedge clk);
    while (!u_reference.step[1]) @(negedge clk);
    rst_n = 1'b0;
    #3 rst_n = 1'b1;
    repeat (60000) @(posedge clk);
    section = 2;
    repeat (20000) @(posedge clk);

    $display("MIXER COMPARE cycles %0d strobes %0d outputs %0d mismatches %0d", cycles, strobes,
             outputs, mismatches);
    if (mismatches == 0 && outputs > 0) begin
      $display("MIXER COMPARE PASS");
    end else begin
      $display("MIXER COMPARE FAIL");
    end
    $finish;
  end

endmodule
