module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int MAX_SHIFTS = 8192;
  localparam real PERIOD = 20.0;

  // shift mode, resets held inactive at the pins
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_strobe = 1'b0;
  logic [5:0]  agc_gain;
  logic        evt_valid;
  logic        evt_ready = 1'b0;
  logic [63:0] evt_data;
  logic        rpl_req_valid = 1'b0;
  logic        rpl_req_ready;
  logic [31:0] rpl_req_start = '0;
  logic [11:0] rpl_req_count = '0;
  logic        rpl_valid;
  logic        rpl_ready = 1'b0;
  logic [31:0] rpl_data;
  logic        rpl_last;
  logic        rpl_err;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  jessore_pdet dut (.*);

  always #(PERIOD / 2.0) begin
    clk = ~clk;
    apb_pclk = clk;
  end

  int expected [CHAINS];
  int inverted [CHAINS];
  string clock_name [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  bit seen [CHAINS][MAX_SHIFTS];

  // smallest delay at which scan_out repeats scan_in over the whole run
  function automatic int measured_length(int chain, int shifts, bit invert);
    for (int delay = 1; delay + 64 <= shifts; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k < shifts && match; k++) begin
        if (seen[chain][k] != (pattern[chain][k - delay] ^ invert)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int shifts;
    int longest;
    int seed;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain])) begin
        clock_name[chain] = "?";
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end

    // At twice the longest chain, the comparison at every delay covers more
    // than a whole chain of random bits.
    shifts = 2 * longest + 256;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops needs more than %0d shifts", longest, MAX_SHIFTS);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < shifts; k++) begin
        pattern[chain][k] = 1'($urandom);
      end
    end

    // scan_out is read and scan_in changed at the falling edge
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain, shifts, inverted[chain] != 0);
      if (length < 0) begin
        $display("chain %0d  clock %s  length none  expected %0d  FAIL, scan_out never repeats scan_in",
                 chain, clock_name[chain], expected[chain]);
        failures++;
      end else if (length != expected[chain]) begin
        $display("chain %0d  clock %s  length %0d  expected %0d  FAIL",
                 chain, clock_name[chain], length, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d  clock %s  length %0d  expected %0d  ok",
                 chain, clock_name[chain], length, expected[chain]);
      end
    end
    $display("%0d shifts at %0.1f ns", shifts, PERIOD);

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
