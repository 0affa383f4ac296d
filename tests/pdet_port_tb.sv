module pdet_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, apb_pclk period from +apb_ns
  real clk_period = 8.68;
  real apb_period = 25.0;
  real clk_skew = 1.736;
  real apb_skew = 5.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  // resets start high so that their first fall is an edge
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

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

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  jessore_pdet dut (.*);

  int unsigned cycle = 0;
  int unsigned apb_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

  initial begin
    if ($value$plusargs("apb_ns=%f", apb_period)) begin
      $display("apb_pclk period %0.3f ns", apb_period);
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    clk_skew = 0.2 * clk_period;
    apb_skew = 0.2 * apb_period;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
    join_none
  end

  // run state
  string test_name = "read_across_reset";
  string stage = "start";
  int    errors = 0;
  real   deadline_ns = 1.0e5;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns, cycle %0d, %s: %s", $realtime, cycle, stage, message);
    end
    if (errors == 40) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void set_stage(string name, int unsigned budget_cycles);
    stage = name;
    deadline_ns = $realtime + real'(budget_cycles) * clk_period;
    $display("%0.1f ns: %s", $realtime, name);
  endfunction

  // watchdog
  initial begin
    forever begin
      #(20000.0);
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL: watchdog in %s, stage %s", test_name, stage);
        $finish;
      end
    end
  end

  task automatic clk_wait(int n = 1);
    repeat (n) @(posedge clk);
    #(clk_skew);
  endtask

  task automatic apb_clk_wait(int n = 1);
    repeat (n) @(posedge apb_pclk);
    #(apb_skew);
  endtask

  `include "case_player.svh"
  `include "apb_host.svh"
  `include "checkers.svh"
  `include "tests.svh"

  // accesses across a core reset
  localparam int KIND_CODE_READ = 1;
  localparam int KIND_ID_WRITE = 2;

  string kind_names [3] = '{"read of ID", "read of DSSS_CODE", "write to ID"};
  int    wrong [3];
  int    refused [3];
  int    late_normal [3];
  int    before_reset [3];

  // rst_n falls offset ns after the apb_pclk edge that opens the setup phase, for width ns
  task automatic access_across_reset(int kind, real offset, real width);
    logic [11:0] addr;
    logic [31:0] expected;
    bit          write;
    real         opened;
    real         fall_time;
    real         end_time;
    int unsigned fall_edges;
    int unsigned end_edges;
    int          edges;
    bit          across;
    bit          legal;
    string       outcome;

    write = kind == KIND_ID_WRITE;
    addr = (kind == KIND_CODE_READ) ? ADDR_DSSS_CODE : ADDR_ID;
    expected = ID_VALUE;
    if (kind == KIND_CODE_READ) begin
      expected = $urandom | 32'h8000_0001;
      reg_write(ADDR_DSSS_CODE, expected);
    end

    apb_clk_wait(1);
    opened = $realtime - apb_skew;
    fork
      begin
        apb_access(addr, write, $urandom, 1'b1);
        end_time = $realtime - apb_skew;
        end_edges = apb_cycle;
      end
      begin
        #(offset - apb_skew);
        rst_n = 1'b0;
        core_reset_flag = 1'b1;
        fall_time = $realtime;
        fall_edges = apb_cycle;
        #(width);
        rst_n = 1'b1;
      end
    join

    across = fall_time < end_time;
    edges = across ? int'(end_edges - fall_edges) : 0;
    if (apb_err) begin
      outcome = "apb_pslverr";
    end else if (write) begin
      outcome = "no apb_pslverr";
    end else begin
      outcome = $sformatf("no apb_pslverr, data 0x%08h", apb_rdata);
    end

    // A read may still end normally with the register's value if apb_pready rose at the first
    // or second apb_pclk edge after the fall, so the transfer completes by the third edge.
    // A write to ID is refused in any case.
    if (!across) begin
      legal = write ? apb_err : (!apb_err && apb_rdata == expected);
      if (legal) before_reset[kind]++;
    end else if (apb_err) begin
      legal = edges <= 6;
      if (legal) refused[kind]++;
    end else begin
      legal = !write && edges <= 3 && apb_rdata == expected;
      if (legal) late_normal[kind]++;
    end

    if (!legal) begin
      wrong[kind]++;
      if (wrong[kind] <= 4) begin
        fail($sformatf("%s opened at %0.1f ns, rst_n low from %0.1f ns for %0.1f ns: ended at %0.1f ns, %0d apb_pclk edges after the fall, %s (expected %s)",
                       kind_names[kind], opened, fall_time - opened, width, end_time - opened, edges, outcome,
                       write ? "apb_pslverr" : across && edges > 3 ? "apb_pslverr within 6 edges"
                       : $sformatf("apb_pslverr or data 0x%08h", expected)));
      end
    end

    clk_wait(4);
    wait_core_ready();
  endtask

  task automatic test_read_across_reset();
    real         step;
    real         last_offset;
    int unsigned opened;
    int          latency;
    int          offsets;
    int          budget;
    logic [31:0] data;

    // eight steps a cycle, at most 4 ns apart
    if (!$value$plusargs("step_ns=%f", step)) begin
      step = apb_period / 8.0;
      if (step > 4.0) step = 4.0;
    end
    power_on();
    set_stage("access without reset", 20000);
    wait_core_ready();
    apb_clk_wait(1);
    opened = apb_cycle;
    apb_access(ADDR_ID, 1'b0, 32'd0, 1'b1);
    latency = int'(apb_cycle - opened);
    if (apb_err || apb_rdata != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h (apb_pslverr %0b) without a reset", apb_rdata, apb_err));
    end
    $display("an access without reset ends %0d apb_pclk cycles after its setup edge", latency);

    // the fall moves across the whole access, from the setup phase to half a cycle past the end
    last_offset = (real'(latency) + 0.5) * apb_period;
    offsets = int'(last_offset / step) + 2;
    budget = (2 * offsets + 2) * int'(60.0 * apb_period / clk_period) + 20000;
    foreach (wrong[kind]) begin
      wrong[kind] = 0;
      refused[kind] = 0;
      late_normal[kind] = 0;
      before_reset[kind] = 0;
      set_stage($sformatf("%s across a core reset", kind_names[kind]), budget);

      // 101 ns for 59 ns and 105 ns for 33 ns at 40 MHz, scaled to the period
      access_across_reset(kind, 101.0 * apb_period / 25.0, 59.0 * apb_period / 25.0);
      access_across_reset(kind, 105.0 * apb_period / 25.0, 33.0 * apb_period / 25.0);
      for (real offset = apb_skew + 0.37; offset < last_offset; offset += step) begin
        access_across_reset(kind, offset, 59.0 * apb_period / 25.0);
        access_across_reset(kind, offset, 33.0 * apb_period / 25.0);
      end
      $display("%s: %0d refused, %0d ended normally after the fall, %0d ended before the fall, %0d wrong",
               kind_names[kind], refused[kind], late_normal[kind], before_reset[kind], wrong[kind]);
      if (wrong[kind] > 4) fail($sformatf("%s: %0d more accesses ended wrongly", kind_names[kind], wrong[kind] - 4));
      if (refused[kind] == 0) fail($sformatf("%s: no access across the reset was refused", kind_names[kind]));
    end

    set_stage("after the resets", 20000);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_DSSS_CODE, 32'd0);
    reg_read(ADDR_STATUS, data);
    if (data != 0) fail($sformatf("STATUS 0x%08h at the end", data));
  endtask

  // agc_gain against the code expected from gain_due on; before it the old code may remain
  bit          gain_watch = 1'b0;
  bit          gain_reported = 1'b0;
  logic [5:0]  gain_before = '0;
  logic [5:0]  gain_after = '0;
  int unsigned gain_due = 0;
  string       gain_cause = "";

  always @(posedge clk) begin
    if (gain_watch && rst_n && !gain_reported) begin
      if (cycle >= gain_due && agc_gain != gain_after) begin
        fail($sformatf("agc_gain %0d, expected %0d since cycle %0d (%s)", agc_gain, gain_after, gain_due, gain_cause));
        gain_reported = 1'b1;
      end else if (cycle < gain_due && agc_gain != gain_before && agc_gain != gain_after) begin
        fail($sformatf("agc_gain %0d, expected %0d or %0d until %s (%s)", agc_gain, gain_before, gain_after,
                       gain_due == '1 ? "the access ends" : $sformatf("cycle %0d", gain_due), gain_cause));
        gain_reported = 1'b1;
      end
    end
  end

  function automatic void expect_gain(logic [5:0] code, int unsigned due, string cause);
    gain_before = gain_after;
    gain_after = code;
    gain_due = due;
    gain_cause = cause;
    gain_reported = 1'b0;
  endfunction

  // the core performs the write before the access ends, so three clk cycles cover the output register
  task automatic gain_write(logic [11:0] addr, logic [31:0] data, logic [5:0] code);
    string cause;
    cause = $sformatf("write of 0x%08h to 0x%03h", data, addr);
    expect_gain(code, '1, cause);
    reg_write(addr, data);
    gain_due = cycle + 3;
  endtask

  // a frame's samples 0 to 60 at one level, so sample 60 decides and the code holds in idle
  task automatic gain_frame(logic [11:0] level, logic [5:0] code, bit after_idle);
    for (int k = 0; k <= 60; k++) begin
      idle_until(last_strobe + 12);
      if (k == 0 && after_idle) expect_gain(6'd0, '1, "sample 0 after idle");
      if (k == 60) expect_gain(code, '1, $sformatf("sample 60 at level %0d", level));
      strobe_sample(level, level);
      if ((k == 0 && after_idle) || k == 60) gain_due = last_strobe + 7;
    end
  endtask

  task automatic test_agc_manual_idle();
    power_on();
    gain_after = 6'd0;
    expect_gain(6'd0, cycle, "reset");
    gain_watch = 1'b1;

    // manual mode set and changed with no strobe since the reset
    set_stage("manual gain in idle after reset", 20000);
    clk_wait(200);
    gain_write(ADDR_AGC_CFG, 32'h0037_0400, 6'd0);
    gain_write(ADDR_CTRL, 32'h0001_0000, 6'd55);
    clk_wait(400);
    gain_write(ADDR_AGC_CFG, 32'h0014_0400, 6'd20);
    clk_wait(400);
    gain_write(ADDR_CTRL, 32'h0000_0000, 6'd0);
    clk_wait(400);

    // amplitude 500 gives a peak of 500,000, state 6, code 39
    set_stage("state machine code, then manual mode in idle", 40000);
    gain_write(ADDR_AGC_CFG, 32'h0037_0040, 6'd0);
    gain_frame(12'd500, 6'd39, 1'b0);
    clk_wait(400);
    gain_write(ADDR_CTRL, 32'h0001_0000, 6'd55);
    clk_wait(400);
    gain_write(ADDR_AGC_CFG, 32'h0014_0040, 6'd20);
    clk_wait(400);
    gain_write(ADDR_CTRL, 32'h0000_0000, 6'd39);
    clk_wait(400);

    // strobes resume: sample 0 of a new frame gives 0, amplitude 700 (peak 980,000) state 4, code 25
    set_stage("strobes after idle", 40000);
    gain_frame(12'd700, 6'd25, 1'b1);
    clk_wait(400);
    gain_watch = 1'b0;
  endtask

  // noise of amplitude 1,500 from a fixed xorshift sequence
  int unsigned noise_state = 32'h1;
  bit          noise_on = 1'b0;
  int          noise_sent = 0;

  function automatic int unsigned noise_next();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [11:0] noise_sample();
    return 12'(int'(noise_next() % 3001) - 1500);
  endfunction

  task automatic play_noise();
    while (noise_on) begin
      logic [11:0] i;
      logic [11:0] q;
      idle_until(last_strobe + 12);
      if (!noise_on) break;
      i = noise_sample();
      q = noise_sample();
      strobe_sample(i, q);
      noise_sent++;
    end
  endtask

  task automatic noise_until(int samples);
    noise_on = 1'b1;
    fork
      play_noise();
    join_none
    while (noise_sent < samples) clk_wait(1);
  endtask

  task automatic stop_noise();
    noise_on = 1'b0;
    clk_wait(13);
  endtask

  // Lanes 0 to 2 detect on noise and fill the FIFO and the output stage with ready low, each
  // then holds a record. The DSSS correlator and SF7 are enabled after that, so their records
  // wait at their sources. The last CTRL write keeps SF7 (keep) or disables it.
  task automatic chirp_waiting(bit keep);
    string       phase;
    logic [31:0] drops;
    logic [31:0] data;
    int          chirp_records;
    int          dsss_records;
    int          last_chirp;
    bit          held [3];

    phase = keep ? "SF7 kept" : "SF7 disabled";
    set_stage({phase, ": registers"}, 100000);
    if (!load_case("chirp_sf7")) return;
    for (int k = 0; k < 256; k++) begin
      reg_write(ADDR_TABLE + 12'(4 * k), case_reg_value(ADDR_TABLE + 12'(4 * k), 32'd0));
    end
    noise_state = 32'h2545_F491;
    for (int lane = 0; lane < 3; lane++) begin
      reg_write(ADDR_LANE + 12'(32 * lane), 32'(40000 + noise_next() % 25536));
      reg_write(ADDR_LANE + 12'(32 * lane + 4), 32'd0);
      reg_write(ADDR_LANE + 12'(32 * lane + 8), noise_next());
      reg_write(ADDR_LANE + 12'(32 * lane + 12), 32'd0);
      reg_write(ADDR_LANE + 12'(32 * lane + 16), 32'(14 + noise_next() % 7));
    end
    reg_write(ADDR_CHIRP_CFG, 32'h100);
    reg_write(ADDR_DSSS_CFG, 32'd0);
    reg_write(ADDR_DSSS_CODE, 32'd0);
    reg_write(ADDR_CTRL, 32'h0000_0007);
    evt_mode = EVT_COLLECT;
    evt_collected.delete();
    evt_ready_mode = READY_LOW;
    noise_sent = 0;

    // lanes until the FIFO is full and records are dropped
    set_stage({phase, ": lanes fill the FIFO"}, 600000);
    noise_until(8 * 1600);
    reg_read(ADDR_EVT_DROPS, drops);
    $display("%s: %0d drops after %0d channel samples", phase, drops, noise_sent / 8);
    if (drops == 0) fail("no drop before DSSS and SF7 are enabled");

    set_stage({phase, ": DSSS and SF7 wait"}, 100000);
    reg_write(ADDR_CTRL, 32'h0000_0507);
    noise_until(noise_sent + 8 * 320);
    stop_noise();
    clk_wait(6000);

    reg_read(ADDR_EVT_DROPS, drops);
    reg_write(ADDR_CTRL, keep ? 32'h0000_0507 : 32'h0000_0107);
    reg_expect(ADDR_EVT_DROPS, drops);
    evt_ready_mode = READY_HIGH;
    clk_wait(600);
    reg_expect(ADDR_EVT_DROPS, drops);
    reg_read(ADDR_STATUS, data);
    if (data != 32'h2) fail($sformatf("STATUS 0x%08h after the overflow, expected 0x00000002", data));

    // 10 lane records, then each lane's held record, the DSSS record and the SF7 record if kept
    chirp_records = 0;
    dsss_records = 0;
    last_chirp = -1;
    foreach (held[lane]) held[lane] = 1'b0;
    foreach (evt_collected[k]) begin
      logic [63:0] record;
      record = evt_collected[k];
      $display("%s: record %0d 0x%016h", phase, k, record);
      if (record[63:60] == 4'd3) begin
        chirp_records++;
        last_chirp = k;
      end else if (record[63:60] == 4'd2) begin
        dsss_records++;
      end else if (record[63:60] == 4'd1 && record[59:56] < 3) begin
        if (k < 10) continue;
        if (held[int'(record[59:56])]) fail($sformatf("lane %0d gave two records after the FIFO filled", record[59:56]));
        held[int'(record[59:56])] = 1'b1;
      end else begin
        fail($sformatf("record 0x%016h from a detector that is not enabled", record));
      end
      if (k < 10 && record[63:60] != 4'd1) fail($sformatf("record %0d 0x%016h is not a lane record", k, record));
    end
    foreach (held[lane]) begin
      if (!held[lane]) fail($sformatf("no held record of lane %0d", lane));
    end
    if (dsss_records != 1) fail($sformatf("%0d DSSS records, expected the one that waited", dsss_records));
    if (keep && (chirp_records != 1 || last_chirp != evt_collected.size() - 1)) begin
      fail($sformatf("%0d chirp records, expected the waiting one last", chirp_records));
    end else if (!keep && chirp_records != 0) begin
      fail($sformatf("%0d chirp records after SF7 was disabled with its record waiting", chirp_records));
    end
    if (evt_collected.size() != 14 + int'(keep)) begin
      fail($sformatf("%0d records, expected %0d", evt_collected.size(), 14 + int'(keep)));
    end

    // a discarded record does not come back with the enable
    set_stage({phase, ": SF7 enabled again"}, 20000);
    evt_collected.delete();
    reg_write(ADDR_CTRL, 32'h0000_0507);
    clk_wait(2000);
    foreach (evt_collected[k]) fail($sformatf("record 0x%016h after SF7 was enabled again", evt_collected[k]));
    reg_expect(ADDR_EVT_DROPS, drops);
    reg_write(ADDR_CTRL, 32'd0);
  endtask

  task automatic test_chirp_disable_waiting();
    power_on();
    wait_core_ready();
    chirp_waiting(1'b1);
    set_stage("core reset between phases", 20000);
    core_reset_pulse(30);
    chirp_waiting(1'b0);
  endtask

  // A whole case from tests/cases (+case=NAME) against the model's records and
  // channel samples, with random ready on the event port. freq_near_zero holds
  // the discriminator's frequency within a few units of 0, where the records'
  // match and error counts follow its lowest bits.
  task automatic test_case();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "freq_near_zero";
    power_on();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_BURSTS;
    run_case(name, 0, 1'b1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "read_across_reset";
    end
    #(1.0);
    case (test_name)
      "read_across_reset":     test_read_across_reset();
      "agc_manual_idle":       test_agc_manual_idle();
      "chirp_disable_waiting": test_chirp_disable_waiting();
      "case":                  test_case();
      default:                 fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
