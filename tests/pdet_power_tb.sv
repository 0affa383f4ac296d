module pdet_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks, apb_pclk drifts against clk
  real clk_period = 8.68;
  real apb_period = 25.0137;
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
  string test_name = "sf_enable";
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


  // bin history words of a case, {address[7:0], HIST0, HIST1} a line
  localparam int MAX_HISTORY = 192;

  logic [72:0] case_history [MAX_HISTORY];
  int          n_history = 0;

  function automatic bit load_history(string name);
    string path;
    path = {"tests/cases/", name, "/hist.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    foreach (case_history[k]) case_history[k] = {1'b1, 72'd0};
    $readmemh(path, case_history);
    n_history = 0;
    while (n_history < MAX_HISTORY && !case_history[n_history][72]) n_history++;
    if (n_history == 0) begin
      fail($sformatf("case %s has no bin history words", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_history_words(string name);
    int mismatches;
    if (!load_history(name)) return;
    set_stage({name, ": bin history"}, 40 * n_history + 20000);
    mismatches = 0;
    for (int k = 0; k < n_history; k++) begin
      logic [7:0]  address;
      logic [31:0] word;
      address = case_history[k][71:64];
      reg_read(ADDR_HIST0 + 12'(4 * address), word);
      if (!apb_err && word != case_history[k][63:32]) begin
        fail($sformatf("HIST0[%0d] reads 0x%08h, expected 0x%08h", address, word, case_history[k][63:32]));
        mismatches++;
      end
      reg_read(ADDR_HIST1 + 12'(4 * address), word);
      if (!apb_err && word != case_history[k][31:0]) begin
        fail($sformatf("HIST1[%0d] reads 0x%08h, expected 0x%08h", address, word, case_history[k][31:0]));
        mismatches++;
      end
    end
    $display("%s: %0d bin history windows read, %0d words differ", name, n_history, mismatches);
  endtask

  // records of a partly played case
  function automatic void keep_events_before(int last);
    int kept;
    kept = 0;
    for (int k = 0; k < n_events; k++) begin
      if (int'(case_events[k][31:0]) < last) begin
        case_events[kept] = case_events[k];
        kept++;
      end
    end
    for (int k = kept; k < n_events; k++) case_events[k] = {1'b1, 64'd0};
    n_events = kept;
  endfunction

  // a repeated word passes the value check only where neighbouring samples are equal
  function automatic void expect_distinct(int first, int count);
    for (int k = first; k + 1 < first + count && k + 1 < n_chan; k++) begin
      if (case_chan[k][31:0] == case_chan[k + 1][31:0]) begin
        fail($sformatf("samples %0d and %0d of %s are equal, a repeated word would pass", k, k + 1, case_name));
      end
    end
  endfunction

  // next case sample after a gap
  task automatic strobe_after(int gap);
    if (adc_sent >= n_adc) begin
      fail($sformatf("case %s has no sample left", case_name));
      return;
    end
    idle_until(last_strobe + gap);
    strobe_cycle[adc_sent] = cycle;
    adc_sent++;
    strobe_sample(case_adc[adc_sent - 1][23:12], case_adc[adc_sent - 1][11:0]);
  endtask

  task automatic wait_accepted(int count, int unsigned budget, string what);
    int unsigned limit;
    limit = cycle + budget;
    while (rpl_accepted < count && cycle < limit) clk_wait(1);
    if (rpl_accepted < count) fail($sformatf("%s not accepted within %0d cycles", what, budget));
  endtask

  // pin traffic in a quiet stretch
  bit quiet_watch = 1'b0;

  always @(posedge clk) begin
    if (quiet_watch) begin
      if (adc_strobe) fail("adc_strobe in the quiet stretch");
      if (apb_psel) fail("apb_psel in the quiet stretch");
      if (rpl_req_valid) fail("rpl_req_valid in the quiet stretch");
      if (rpl_valid) fail($sformatf("rpl_valid in the quiet stretch, word 0x%08h", rpl_data));
    end
  end

  // P1: SF7, SF8 and SF9 enabled one at a time while samples stream, each at its write
  // count of enable.hex. The write starts after case sample 8 * count + 1, so the core
  // performs it between the writes of channel samples count - 1 and count.
  localparam int MAX_ENABLES = 8;

  logic [64:0] case_enables [MAX_ENABLES];
  int          n_enables = 0;

  function automatic bit load_enables(string name);
    string path;
    path = {"tests/cases/", name, "/enable.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    foreach (case_enables[k]) case_enables[k] = {1'b1, 64'd0};
    $readmemh(path, case_enables);
    n_enables = 0;
    while (n_enables < MAX_ENABLES && !case_enables[n_enables][64]) n_enables++;
    if (n_enables == 0) begin
      fail($sformatf("case %s has no enables", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_sf_enable();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "power_sf_d2";
    power_on();
    if (!load_case(name) || !load_enables(name)) return;
    set_stage({name, ": registers"}, 200000);
    apply_case_regs(32'h1C00);
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_BURSTS;
    adc_sent = 0;
    player_stop = 1'b0;
    arm_agc();

    set_stage({name, ": samples"}, case_cycles(resume_gap) + 20000);
    fork
      stream_channel(0, n_chan);
      play_adc(n_adc, resume_gap);
    join_none
    for (int k = 0; k < n_enables; k++) begin
      int          count;
      logic [31:0] ctrl;
      count = int'(case_enables[k][63:32]);
      ctrl = case_enables[k][31:0];
      while (adc_sent < 8 * count + 2) clk_wait(1);
      reg_write(ADDR_CTRL, ctrl);
      $display("CTRL 0x%08h written at channel sample %0d, %0d cycles after its last strobe",
               ctrl, adc_sent / 8, cycle - strobe_cycle[8 * count - 1]);
    end
    while (adc_sent < n_adc) clk_wait(1);

    set_stage({name, ": drain"}, 250000);
    finish_case(200000);
    expect_status_clean();
    check_history_words(name);
  endtask

  // P2: a stream three samples behind the write count, with rpl_ready low until the
  // stream waits for an unwritten sample; every word once, in order
  task automatic wait_round(int held, int extra, int hold, int ready_mode);
    int written;
    int words;
    int accepted;
    written = written_after(adc_sent);
    expect_distinct(written - held - 1, held + extra + 2);
    rpl_ready_mode = READY_LOW;
    clk_wait(2);
    accepted = rpl_accepted;
    words = rpl_data_words;
    replay_now(replay_request(written - held, held + extra));
    wait_accepted(accepted + 1, 4000, "request behind the write count");
    clk_wait(hold);
    if (!rpl_valid) fail($sformatf("no word offered %0d cycles after the request, rpl_ready low", hold));
    rpl_ready_mode = ready_mode;
    clk_wait(3000);
    if (rpl_data_words - words != held) begin
      fail($sformatf("%0d words taken while the stream waits, expected %0d", rpl_data_words - words, held));
    end
    if (rpl_valid) fail("a word is offered for a sample not yet written");

    // the rest as the samples are written
    rpl_ready_mode = READY_HIGH;
    play_adc(adc_sent + 8 * (extra + 1), resume_gap);
    wait_replay_idle(4000);
    clk_wait(600);
  endtask

  task automatic test_rpl_wait();
    int holds [4];
    holds = '{40, 90, 300, 2500};
    power_on();
    if (!load_case("dsss_only")) return;
    set_stage("dsss_only: registers", 100000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_HIGH;
    adc_sent = 0;
    player_stop = 1'b0;

    // waits with strobes stopped
    set_stage("stream waits with strobes stopped", 200000);
    play_adc(8 * 40, resume_gap);
    clk_wait(600);
    for (int k = 0; k < 8; k++) begin
      wait_round(3, 5, holds[k % 4], (k < 4) ? READY_HIGH : READY_RANDOM);
    end
    wait_round(1, 3, 100, READY_HIGH);
    wait_round(2, 3, 100, READY_HIGH);
    wait_round(4, 3, 100, READY_HIGH);

    // waits with strobes running
    set_stage("stream waits with strobes running", 400000);
    for (int k = 0; k < 60; k++) begin
      int accepted;
      int start;
      int rise;
      bit words_seen;
      while (adc_sent % 8 != k % 8) strobe_after(spacing);
      start = adc_sent / 8 - 3;
      rise = 1 + (k * 7) % 90;
      rpl_ready_mode = READY_LOW;
      accepted = rpl_accepted;
      replay_now(replay_request(start, 9));
      fork
        begin
          wait_accepted(accepted + 1, 4000, "request behind the write count");
          clk_wait(rise);
          rpl_ready_mode = (k % 2 == 0) ? READY_HIGH : READY_RANDOM;
        end
        play_adc(adc_sent + 8 * 8, resume_gap);
      join
      wait_replay_idle(4000);
    end
    rpl_ready_mode = READY_HIGH;

    set_stage("dsss_only: drain", 250000);
    play_adc(n_adc, resume_gap);
    finish_case(200000);
    $display("%0d replay requests answered, %0d data words", rpl_answered, rpl_data_words);
    expect_status_clean();
  endtask

  // P3 and the second idle state: stream A waits for 74 unwritten samples, B is queued
  // behind it, and the pins stay quiet for +quiet=N cycles before the strobes resume
  task automatic test_idle_queued();
    int quiet;
    int written;
    int answered;
    realtime quiet_start;
    if (!$value$plusargs("quiet=%d", quiet)) quiet = 32000;
    power_on();
    if (!load_case("dsss_only")) return;
    set_stage("dsss_only: registers", 100000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_HIGH;
    rpl_ready_mode = READY_RANDOM;
    adc_sent = 0;
    player_stop = 1'b0;

    set_stage("dsss_only: samples before the quiet stretch", 100000);
    fork
      stream_channel(0, 280);
    join_none
    play_adc(8 * 300, resume_gap);
    clk_wait(600);
    while (stream_running) clk_wait(1);
    wait_replay_idle(20000);

    set_stage("stream A waits, B queued", 20000);
    rpl_ready_mode = READY_HIGH;
    written = written_after(adc_sent);
    expect_distinct(written - 60, 134);
    answered = rpl_answered;
    replay_now(replay_request(written - 10, 84));
    replay_now(replay_request(written - 60, 50));
    wait_accepted(rpl_accepted + 2, 6000, "request B behind the waiting stream");
    while (!(rpl_word == 10 && !rpl_valid && !rpl_req_valid) && cycle < last_strobe + 20000) clk_wait(1);
    if (rpl_word != 10 || rpl_open.size() != 2) begin
      fail($sformatf("stream A at word %0d with %0d requests open, expected word 10 and 2 open",
                     rpl_word, rpl_open.size()));
    end

    set_stage("quiet stretch", quiet + 20000);
    quiet_start = $realtime;
    quiet_watch = 1'b1;
    clk_wait(quiet);
    quiet_watch = 1'b0;
    $display("quiet stretch of %0d cycles from %0.1f ns to %0.1f ns, stream A at word %0d, %0d requests open",
             quiet, quiet_start, $realtime, rpl_word, rpl_open.size());
    if (rpl_answered != answered || rpl_word != 10) fail("stream A moved in the quiet stretch");

    set_stage("strobes resume", case_cycles(resume_gap) + 40000);
    play_adc(8 * (written + 74) + 8, 0);
    wait_replay_idle(4000);
    if (rpl_answered != answered + 2) fail($sformatf("%0d of 2 streams complete", rpl_answered - answered));
    play_adc(n_adc, resume_gap);
    rpl_todo.push_back(replay_request(written + 74, n_chan - written - 74));
    finish_case(200000);
    expect_status_clean();
  endtask

  // channel samples with their last strobe delayed by a swept gap, so each arrives at
  // another cycle after the previous sample's work; every detector and a stream follow
  task automatic test_sample_edges();
    int last;
    int sweep;
    if (!$value$plusargs("sweep=%d", sweep)) sweep = 160;
    power_on();
    if (!load_case("workload")) return;
    last = 4000;
    keep_events_before(last);
    $display("%0d records up to channel sample %0d", n_events, last - 1);
    set_stage("workload: registers", 200000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_RANDOM;
    adc_sent = 0;
    player_stop = 1'b0;

    set_stage("workload: samples with swept gaps", last * (96 + sweep) + 40000);
    fork
      stream_channel(0, last);
    join_none
    for (int n = 0; n < last; n++) begin
      for (int j = 0; j < 8; j++) begin
        strobe_after((j == 7) ? spacing + n % sweep : spacing);
      end
    end

    set_stage("workload: drain", 250000);
    finish_case(200000);
    expect_status_clean();
  endtask

  // each window's last sample delayed by a gap that steps across the transforms of
  // the windows before it; with D = 1 an SF9 window and the SF7 window 32 samples after
  // it are still in the FFT together
  task automatic test_window_edges();
    int phase;
    int windows;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    power_on();
    if (!load_case("chirp_full_d1")) return;
    set_stage("chirp_full_d1: registers", 200000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_BURSTS;
    adc_sent = 0;
    player_stop = 1'b0;

    set_stage("chirp_full_d1: windows with swept gaps", n_chan * 96 + 200000);
    fork
      stream_channel(0, n_chan);
    join_none
    windows = 0;
    while (adc_sent < n_adc) begin
      int gap;
      gap = spacing;
      if (adc_sent % 256 == 255) begin
        gap = spacing + (windows * 97 + phase * 47) % 2600;
        windows++;
      end
      strobe_after(gap);
    end
    $display("%0d window closes delayed", windows);

    set_stage("chirp_full_d1: drain", 250000);
    finish_case(200000);
    expect_status_clean();
    check_history_words("chirp_full_d1");
  endtask

  // replay requests and register accesses at a swept cycle after the end of a
  // stream, after a ring write and after the previous access, strobes otherwise stopped
  task automatic test_request_edges();
    int written;
    power_on();
    if (!load_case("dsss_only")) return;
    set_stage("dsss_only: registers", 100000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_HIGH;
    adc_sent = 0;
    player_stop = 1'b0;
    play_adc(8 * 40, resume_gap);
    clk_wait(600);

    set_stage("requests after the end of a stream", 200000);
    written = written_after(adc_sent);
    for (int gap = 0; gap < 160; gap++) begin
      int answered;
      answered = rpl_answered;
      replay_now(replay_request(written - 9, 3));
      while (rpl_answered == answered) clk_wait(1);
      clk_wait(gap);
      replay_now(replay_request(written - 4, 2));
      wait_replay_idle(4000);
      clk_wait(400);
    end

    set_stage("requests after a ring write", 400000);
    for (int gap = 0; gap < 200; gap++) begin
      repeat (8) strobe_after(spacing);
      clk_wait(gap);
      replay_now(replay_request(adc_sent / 8 - 3, 3));
      wait_replay_idle(4000);
      idle_until(last_strobe + 400);
    end

    set_stage("register accesses after the previous one", 200000);
    for (int gap = 0; gap < 40; gap++) begin
      logic [31:0] value;
      value = $urandom;
      reg_write(ADDR_LANE + 12'h048, value);
      apb_clk_wait(gap);
      reg_expect(ADDR_LANE + 12'h048, value);
      apb_clk_wait(gap);
    end

    set_stage("dsss_only: drain", 250000);
    play_adc(n_adc, resume_gap);
    rpl_todo.push_back(replay_request(0, n_chan));
    finish_case(200000);
    expect_status_clean();
  endtask

  // core reset alone and apb reset alone, each while the block is idle with its gates
  // closed, and a strobe, a replay request and an apb access in the first cycle after each
  logic [31:0] table_words [16];

  task automatic test_idle_resets();
    logic [31:0] first_status;
    logic [31:0] status;
    logic [31:0] sync_word;
    bit          first_err;
    int unsigned fall_apb_cycle;
    int          written;

    power_on();
    if (!load_case("dsss_only")) return;
    keep_events_before(300);
    set_stage("dsss_only: registers and table", 100000);
    apply_case_regs();
    for (int k = 0; k < 16; k++) begin
      table_words[k] = $urandom;
      reg_write(ADDR_TABLE + 12'(4 * k), table_words[k]);
    end
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_RANDOM;
    adc_sent = 0;
    player_stop = 1'b0;
    set_stage("dsss_only: traffic before the idle", 100000);
    fork
      stream_channel(0, 300);
    join_none
    play_adc(8 * 300, resume_gap);
    while (stream_running) clk_wait(1);
    wait_replay_idle(20000);
    clk_wait(3000);
    report_missing_events();

    // core reset, access across its fall
    set_stage("core reset while idle", 40000);
    fork
      apb_access(ADDR_CTRL, 1'b0, 32'd0);
      begin
        while (!apb_in_access) #(1.0);
        clk_wait(1);
        evt_mode = EVT_NONE;
        rst_n = 1'b0;
        core_reset_flag = 1'b1;
        fall_apb_cycle = apb_cycle;
        drop_replay();
      end
    join
    if (!apb_err && !(apb_cycle <= fall_apb_cycle + 2 && apb_rdata == case_reg_value(ADDR_CTRL, 32'd0))) begin
      fail($sformatf("read of CTRL across the core reset ended without apb_pslverr, data 0x%08h", apb_rdata));
    end else if (apb_err && apb_cycle > fall_apb_cycle + 6) begin
      fail($sformatf("read of CTRL across the core reset ended %0d apb cycles after rst_n fell",
                     apb_cycle - fall_apb_cycle));
    end
    reg_expect_error(ADDR_ID, 1'b0);
    reg_expect_error(ADDR_NCO_INC, 1'b1, 32'h0000_1234);
    clk_wait(20);

    // The core leaves reset at the second edge after rst_n rises, so the third edge takes
    // the first sample and request. The apb access starts at once.
    if (!load_case("power_reset")) return;
    evt_mode = EVT_CHECK;
    arm_events();
    rpl_ready_mode = READY_RANDOM;
    adc_sent = 0;
    set_stage("first cycle after the core reset", case_cycles(resume_gap) + 100000);
    rst_n = 1'b1;
    fork
      begin
        clk_wait(2);
        present_request(replay_request(0, 24));
        arm_agc();
        play_adc(1600, resume_gap);
      end
    join_none
    fork
      begin
        apb_access(ADDR_STATUS, 1'b0, 32'd0, 1'b1);
        first_err = apb_err;
        first_status = apb_rdata;
      end
      begin
        clk_wait(3);
        rpl_todo.push_back(replay_request(32'hFFFF_FF00, 4, RPL_ERROR));
        rpl_todo.push_back(replay_request(24, 176));
      end
    join
    $display("access in the first apb cycle after the core reset: apb_pslverr %0b, data 0x%08h",
             first_err, first_status);
    if (!first_err && !first_status[0]) begin
      fail($sformatf("STATUS 0x%08h right after the core reset, core_reset not set", first_status));
    end
    wait_core_ready();

    // reset values, kept table, reload
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_NCO_INC, 32'h0);
    reg_expect(ADDR_AGC_CFG, 32'h400);
    reg_expect(ADDR_DSSS_CFG, 32'h1C00);
    reg_expect(ADDR_DSSS_CODE, 32'h0);
    reg_expect(ADDR_CHIRP_CFG, 32'h420);
    reg_expect(ADDR_EVT_DROPS, 32'h0);
    reg_expect(ADDR_LANE + 12'h008, 32'h0);
    for (int k = 0; k < 16; k++) reg_expect(ADDR_TABLE + 12'(4 * k), table_words[k]);
    for (int k = 0; k < 16; k++) begin
      table_words[k] = $urandom;
      reg_write(ADDR_TABLE + 12'(4 * k), table_words[k]);
    end
    for (int k = 0; k < 16; k++) reg_expect(ADDR_TABLE + 12'(4 * k), table_words[k]);
    while (adc_sent < 1600) clk_wait(1);
    wait_replay_idle(40000);

    // apb reset with a waiting stream
    set_stage("apb reset while idle", 40000);
    sync_word = $urandom;
    reg_write(ADDR_LANE + 12'h028, sync_word);
    written = written_after(adc_sent);
    rpl_ready_mode = READY_HIGH;
    replay_now(replay_request(written - 2, 30));
    clk_wait(4000);
    apb_presetn = 1'b0;
    apb_clk_wait(3);
    apb_presetn = 1'b1;
    fork
      play_adc(n_adc, 0);
    join_none
    fork
      begin
        apb_access(ADDR_LANE + 12'h008, 1'b1, 32'h5A5A_0F0F, 1'b1);
        if (apb_err) fail("write in the first apb cycle after the apb reset ended with apb_pslverr");
        else if (apb_waits < 1) fail("write in the first apb cycle after the apb reset took no wait state");
      end
      begin
        clk_wait(1);
        replay_now(replay_request(written - 100, 40));
      end
    join
    reg_expect(ADDR_LANE + 12'h008, 32'h5A5A_0F0F);
    reg_expect(ADDR_LANE + 12'h028, sync_word);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_AGC_CFG, 32'h400);
    for (int k = 0; k < 16; k++) reg_expect(ADDR_TABLE + 12'(4 * k), table_words[k]);
    reg_read(ADDR_STATUS, status);
    $display("STATUS 0x%08h after the apb reset", status);
    if (status[31:1] != 0) fail($sformatf("STATUS 0x%08h after the apb reset, only core_reset may be set", status));
    core_reset_flag = status[0];

    set_stage("power_reset: drain", case_cycles(resume_gap) + 100000);
    while (adc_sent < n_adc) clk_wait(1);
    rpl_todo.push_back(replay_request(written + 28, n_chan - written - 28));
    finish_case(200000);
    expect_status_clean();
  endtask

  // stream timing at the pins
  bit          pace_on = 1'b0;
  bit          pace_steady = 1'b0;
  bit          pace_mid = 1'b0;
  bit          pace_offered = 1'b0;
  int unsigned pace_accepts [$];
  int unsigned pace_offers [$];
  int unsigned pace_firsts [$];
  int unsigned pace_lasts [$];
  int unsigned pace_words [$];

  always @(posedge clk) begin
    if (pace_on && rst_n) begin
      if (pace_steady && pace_mid && rpl_ready && !rpl_valid) fail("stream paused with rpl_ready high");
      if (rpl_req_valid && rpl_req_ready) pace_accepts.push_back(cycle);
      if (rpl_valid && !pace_mid && !pace_offered) begin
        pace_offers.push_back(cycle);
        pace_offered = 1'b1;
      end
      if (rpl_valid && rpl_ready) begin
        pace_words.push_back(cycle);
        if (!pace_mid) pace_firsts.push_back(cycle);
        if (rpl_last) pace_lasts.push_back(cycle);
        pace_mid = !rpl_last;
        pace_offered = 1'b0;
      end
    end
  end

  function automatic void pace_clear();
    pace_accepts.delete();
    pace_offers.delete();
    pace_firsts.delete();
    pace_lasts.delete();
    pace_words.delete();
  endfunction

  // a cycle count that must be the same in every round
  function automatic void same_cycles(ref int reference, input int value, input string what);
    if (reference < 0) begin
      reference = value;
      $display("%s: %0d cycles", what, value);
    end else if (value != reference) begin
      fail($sformatf("%s after %0d cycles, %0d in the first round", what, value, reference));
    end
  endfunction

  // P4: streams of held samples with the strobes stopped, A and then B placed a swept gap
  // after A's acceptance, so that B arrives before, at and after the end of A. Without
  // ring writes or window loads nothing but rpl_ready may pause a stream.
  localparam int FIRST_WORD_LIMIT = 16;

  int take_up_cycles = -1;
  int follow_cycles = -1;

  task automatic pace_round(int first_a, int count_a, int first_b, int count_b, int gap, int mode, int low);
    int accepted;
    int unsigned end_a;
    pace_clear();
    rpl_ready_mode = (low > 0) ? READY_LOW : mode;
    accepted = rpl_accepted;
    replay_now(replay_request(first_a, count_a));
    wait_accepted(accepted + 1, 400, "request A");
    fork
      begin
        clk_wait(gap);
        replay_now(replay_request(first_b, count_b));
      end
      begin
        if (low > 0) begin
          clk_wait(low);
          rpl_ready_mode = mode;
        end
      end
    join
    wait_replay_idle(count_a + count_b + 4000);
    if (pace_accepts.size() != 2 || pace_offers.size() != 2 || pace_firsts.size() != 2 || pace_lasts.size() != 2) begin
      fail($sformatf("round with gap %0d: %0d accepts, %0d first words offered, %0d taken, %0d last words",
                     gap, pace_accepts.size(), pace_offers.size(), pace_firsts.size(), pace_lasts.size()));
      return;
    end

    // first words within the limit
    end_a = pace_lasts[0];
    if (pace_offers[0] > pace_accepts[0] + FIRST_WORD_LIMIT) begin
      fail($sformatf("first word of A offered %0d cycles after its acceptance", pace_offers[0] - pace_accepts[0]));
    end
    if (pace_offers[1] > ((pace_accepts[1] > end_a) ? pace_accepts[1] : end_a) + FIRST_WORD_LIMIT) begin
      fail($sformatf("first word of B offered %0d cycles after A ended and %0d after its acceptance",
                     pace_offers[1] - end_a, pace_offers[1] - pace_accepts[1]));
    end

    // with rpl_ready high throughout, the same cycles in every round
    if (mode == READY_HIGH && low == 0) begin
      same_cycles(take_up_cycles, pace_firsts[0] - pace_accepts[0], "first word of A after its acceptance");
      if (pace_accepts[1] < end_a) begin
        same_cycles(follow_cycles, pace_firsts[1] - end_a, "first word of a queued B after the last word of A");
      end else begin
        same_cycles(take_up_cycles, pace_firsts[1] - pace_accepts[1], "first word of B after its acceptance");
      end
    end
  endtask

  // P4: a stream that waits for unwritten samples, alone or with a request for held
  // samples queued behind it; each sample's word must follow its last strobe by the same
  // number of cycles as with the gate open, however long the stream has waited
  int wake_cycles = -1;

  task automatic wake_round(int count, int quiet, bit queued);
    int    written;
    int    accepted;
    string what;
    written = written_after(adc_sent);
    pace_clear();
    rpl_ready_mode = READY_HIGH;
    accepted = rpl_accepted;
    replay_now(replay_request(written, count));
    if (queued) replay_now(replay_request(written - 40, 6));
    wait_accepted(accepted + (queued ? 2 : 1), 400, "request behind the write count");
    clk_wait(quiet);
    if (pace_words.size() != 0) fail("a word is offered for a sample not yet written");
    play_adc(8 * (written + count), resume_gap);
    wait_replay_idle(4000);
    if (pace_words.size() != count + (queued ? 6 : 0)) begin
      fail($sformatf("%0d words after a wait of %0d cycles, expected %0d", pace_words.size(), quiet,
                     count + (queued ? 6 : 0)));
      return;
    end
    what = queued ? "request queued" : "alone";
    what = $sformatf("word of a waiting stream after its sample's last strobe (%s, waited %0d cycles)", what, quiet);
    for (int k = 0; k < count; k++) begin
      same_cycles(wake_cycles, pace_words[k] - strobe_cycle[8 * (written + k) + 7], what);
    end
  endtask

  task automatic test_stream_pace();
    int modes [4];
    int written;
    int rounds;
    modes = '{READY_HIGH, READY_HIGH, READY_RANDOM, READY_BURSTS};
    power_on();
    if (!load_case("dsss_only")) return;
    set_stage("dsss_only: registers", 100000);
    apply_case_regs();
    evt_mode = EVT_CHECK;
    arm_events();
    evt_ready_mode = READY_RANDOM;
    rpl_ready_mode = READY_HIGH;
    adc_sent = 0;
    player_stop = 1'b0;
    play_adc(8 * 300, resume_gap);
    clk_wait(600);
    written = written_after(adc_sent);
    pace_on = 1'b1;
    pace_steady = 1'b1;

    set_stage("held streams with strobes stopped", 400000);
    rounds = 0;
    for (int gap = 0; gap < 48; gap++) begin
      for (int m = 0; m < 4; m++) begin
        int count_a;
        int low;
        count_a = 1 + (gap * 7 + m * 5) % 24;
        low = (m == 1) ? 1 + (gap * 13) % 60 : 0;
        pace_round(written - 200 + (gap * 3 + m) % 150, count_a, written - 40 + gap % 30, 1 + (gap + m) % 9,
                   gap, modes[m], low);
        clk_wait((gap % 3 == 0) ? 0 : 40 + gap * 11);
        rounds++;
      end
    end
    $display("%0d rounds of two streams", rounds);
    pace_steady = 1'b0;

    set_stage("streams that wait with strobes stopped", 400000);
    for (int k = 0; k < 16; k++) begin
      int quiets [4];
      quiets = '{0, 30, 400, 3000};
      wake_round(1 + k % 3, quiets[(k / 2) % 4], k % 2);
    end
    pace_on = 1'b0;
    rpl_ready_mode = READY_HIGH;

    set_stage("dsss_only: drain", 250000);
    play_adc(n_adc, resume_gap);
    finish_case(200000);
    $display("%0d replay requests answered, %0d data words", rpl_answered, rpl_data_words);
    expect_status_clean();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sf_enable";
    end
    #(1.0);
    case (test_name)
      "sf_enable":     test_sf_enable();
      "rpl_wait":      test_rpl_wait();
      "idle_queued":   test_idle_queued();
      "sample_edges":  test_sample_edges();
      "window_edges":  test_window_edges();
      "request_edges": test_request_edges();
      "idle_resets":   test_idle_resets();
      "stream_pace":   test_stream_pace();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
