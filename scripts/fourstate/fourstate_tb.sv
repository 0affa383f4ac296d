`timescale 1ns/1ps

module fourstate_tb;

  reg         clk = 1'b0;
  reg         apb_pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         apb_presetn = 1'b1;
  reg  [11:0] adc_i = 12'd0;
  reg  [11:0] adc_q = 12'd0;
  reg         adc_strobe = 1'b0;
  reg         evt_ready = 1'b0;
  reg         rpl_req_valid = 1'b0;
  reg  [31:0] rpl_req_start = 32'd0;
  reg  [11:0] rpl_req_count = 12'd0;
  reg         rpl_ready = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [8:0]  scan_in = 9'd0;

  wire [5:0]  agc_gain;
  wire        evt_valid;
  wire [63:0] evt_data;
  wire        rpl_req_ready;
  wire        rpl_valid;
  wire [31:0] rpl_data;
  wire        rpl_last;
  wire        rpl_err;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [8:0]  scan_out;

  jessore_pdet dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_strobe    (adc_strobe),
    .agc_gain      (agc_gain),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .rpl_req_valid (rpl_req_valid),
    .rpl_req_ready (rpl_req_ready),
    .rpl_req_start (rpl_req_start),
    .rpl_req_count (rpl_req_count),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (rpl_ready),
    .rpl_data      (rpl_data),
    .rpl_last      (rpl_last),
    .rpl_err       (rpl_err),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #4.34 clk = ~clk;
  always #12.5068 apb_pclk = ~apb_pclk;

  integer unknown = 0;
  integer checks = 0;

  task check_outputs;
    input [8*32-1:0] phase;
    begin
      checks = checks + 1;
      if (^agc_gain === 1'bx) report("agc_gain", phase);
      if (^evt_valid === 1'bx) report("evt_valid", phase);
      if (^rpl_valid === 1'bx) report("rpl_valid", phase);
      if (^rpl_req_ready === 1'bx) report("rpl_req_ready", phase);
      if (^apb_pready === 1'bx) report("apb_pready", phase);
      if (^apb_pslverr === 1'bx) report("apb_pslverr", phase);
      if (^rpl_last === 1'bx) report("rpl_last", phase);
      if (^rpl_err === 1'bx) report("rpl_err", phase);
      if (^scan_out === 1'bx) report("scan_out", phase);
    end
  endtask

  task report;
    input [8*16-1:0] name;
    input [8*32-1:0] phase;
    begin
      unknown = unknown + 1;
      if (unknown <= 20) $display("unknown %0s at %0t ps, %0s", name, $time, phase);
    end
  endtask

  // both resets with a falling edge, the selftest leaves the core reset out
  initial begin
    #5;
`ifndef LEAVE_CORE_RESET_OUT
    rst_n = 1'b0;
`endif
    apb_presetn = 1'b0;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge apb_pclk);
    #1 apb_presetn = 1'b1;

    // idle after release
    repeat (200) begin
      @(posedge clk);
      #1 check_outputs("idle after reset");
    end

    // one apb read of ID
    @(posedge apb_pclk);
    #2;
    apb_psel = 1'b1;
    @(posedge apb_pclk);
    #2;
    apb_penable = 1'b1;
    repeat (40) begin
      @(posedge apb_pclk);
      #1 check_outputs("apb read");
      if (apb_pready === 1'b1) begin
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (100) begin
      @(posedge clk);
      #1 check_outputs("after apb read");
    end

    if (unknown == 0) begin
      $display("FOURSTATE PASS: %0d checks of the control outputs after reset", checks);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
