`ifndef POWER_BENCH
`define POWER_BENCH jessore_pdet_tb
`endif

module power_top;

  timeunit 1ns;
  timeprecision 1ps;

  `POWER_BENCH bench ();

  // The dump covers one window and the run ends with it, before the
  // testbench's final checks. Traffic in the idle window, or a missed strobe
  // in the workload window, fails the run.
  string window_kind = "idle";
  string dump_file = "activity.vcd";
  int window_cycles = 4000;
  int settle_cycles = 20000;
  int spacing = 12;
  int from_strobe = 0;

  int unsigned strobes = 0;
  int unsigned since_strobe = 0;
  int unsigned steady = 0;
  int unsigned window_cycle = 0;
  bit in_window = 1'b0;
  bit seen_strobe = 1'b0;
  realtime window_start;

  initial begin
    void'($value$plusargs("window=%s", window_kind));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("from_strobe=%d", from_strobe));
    if (window_kind != "idle" && window_kind != "workload") begin
      $display("POWER WINDOW FAIL: unknown window %s", window_kind);
      $fatal(1);
    end
  end

  wire traffic = bench.apb_psel || bench.rpl_req_valid || bench.rpl_valid;

  always @(posedge bench.clk) begin
    if (bench.adc_strobe) begin
      strobes <= strobes + 1;
      since_strobe <= 0;
      seen_strobe <= 1'b1;
    end else begin
      since_strobe <= since_strobe + 1;
    end

    if (window_kind == "idle") begin
      steady <= (bench.adc_strobe || traffic) ? 0 : steady + 1;
    end else if (bench.adc_strobe) begin
      steady <= (seen_strobe && since_strobe == spacing - 1) ? steady + spacing : 0;
    end else if (since_strobe >= spacing) begin
      steady <= 0;
    end

    if (!in_window && steady >= settle_cycles && strobes >= from_strobe) begin
      in_window <= 1'b1;
      window_start = $realtime;
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end

    if (in_window) begin
      window_cycle <= window_cycle + 1;
      if (window_kind == "idle" && (bench.adc_strobe || traffic)) begin
        $display("POWER WINDOW FAIL: traffic at %0.1f ns in the idle window", $realtime);
        $fatal(1);
      end
      if (window_kind == "workload" && since_strobe >= spacing) begin
        $display("POWER WINDOW FAIL: no strobe for %0d cycles at %0.1f ns", since_strobe, $realtime);
        $fatal(1);
      end
      if (window_cycle + 1 == window_cycles) begin
        $dumpflush;
        $display("POWER WINDOW %s from %0.3f ns to %0.3f ns, %0d cycles, strobe %0d",
                 window_kind, window_start, $realtime, window_cycles, strobes);
        $finish;
      end
    end
  end

endmodule
