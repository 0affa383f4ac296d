module pdet_cmul (
  input  logic        clk,
  input  logic        rst_n,

  // owner 0 is the dechirper and owner 1 the FFT
  input  logic        request [2],
  input  logic [31:0] operand [2],
  input  logic [31:0] twiddle,

  output logic        product_valid,
  output logic        product_owner,
  output logic [65:0] product_re,
  output logic [65:0] product_im
);

  logic        input_valid;
  logic        input_owner;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] w_re;
  logic [15:0] w_im;

  // valid and owner travel with the product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid   <= request[0] | request[1];
      product_valid <= input_valid;
    end
  end

  // without a request both operands load zero, because the table word changes
  // with every read and would toggle the multiplier
  always_ff @(posedge clk) begin
    input_owner   <= request[1];
    product_owner <= input_owner;
    {x_re, x_im}  <= ({32{request[0]}} & operand[0]) | ({32{request[1]}} & operand[1]);
    {w_re, w_im}  <= (request[0] | request[1]) ? twiddle : 32'd0;
  end

  // x * conj(w)
  // the Booth rows of both products are reduced to a registered sum and carry
  // word, which the owner adds with its own rounding term
  // every row has its sign bit flipped, and the constant row holds the
  // correction -2^17 * 21845 mod 2^33 with the last two negation bits at bit 14
  function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit,
                                            input logic negate);
    logic        one;
    logic        two;
    logic        neg;
    logic [16:0] magnitude;
    one       = digit[1] ^ digit[0];
    two       = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    neg       = digit[2] ^ negate;
    magnitude = one ? {multiplicand[15], multiplicand} : two ? {multiplicand, 1'b0} : 17'd0;
    booth_row = {neg, magnitude ^ {17{neg}}};
  endfunction

  function automatic logic [65:0] carry_save(input logic [15:0] left, input logic [15:0] left_by,
                                             input logic [15:0] right, input logic [15:0] right_by,
                                             input logic right_negate);
    logic [32:0] rows [47];
    logic [17:0] left_row;
    logic [17:0] right_row;
    logic        left_neg;
    logic        right_neg;
    left_neg  = 1'b0;
    right_neg = 1'b0;
    for (int k = 0; k < 8; k++) begin
      left_row    = booth_row(left, {left_by[2*k+1], left_by[2*k], k == 0 ? 1'b0 : left_by[2*k-1]}, 1'b0);
      right_row   = booth_row(right, {right_by[2*k+1], right_by[2*k], k == 0 ? 1'b0 : right_by[2*k-1]},
                              right_negate);
      rows[2*k]   = (33'({~left_row[16], left_row[15:0]}) << (2*k)) | (k == 0 ? 33'd0 : 33'(left_neg) << (2*k - 2));
      rows[2*k+1] = (33'({~right_row[16], right_row[15:0]}) << (2*k)) | (k == 0 ? 33'd0 : 33'(right_neg) << (2*k - 2));
      left_neg    = left_row[17];
      right_neg   = right_row[17];
    end
    rows[16] = 33'h155560000 | {17'd0, left_neg & right_neg, left_neg ^ right_neg, 14'd0};

    // three rows into two until two are left
    for (int step = 0; step < 15; step++) begin
      rows[17 + 2*step] = rows[3*step] ^ rows[3*step+1] ^ rows[3*step+2];
      rows[18 + 2*step] = ((rows[3*step] & rows[3*step+1]) | (rows[3*step] & rows[3*step+2])
                         | (rows[3*step+1] & rows[3*step+2])) << 1;
    end
    carry_save = {rows[45], rows[46]};
  endfunction

  always_ff @(posedge clk) begin
    product_re <= carry_save(x_re, w_re, x_im, w_im, 1'b0);
    product_im <= carry_save(x_im, w_re, x_re, w_im, 1'b1);
  end

endmodule
