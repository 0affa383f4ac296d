module pdet_replay (
  input  logic         clk,
  input  logic         clk_replay,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [31:0]  wr_data,
  input  logic [31:0]  wr_index,
  output logic [31:0]  write_count,

  input  logic         window_read,
  input  logic [8:0]   window_addr,
  output logic         window_grant,
  output logic [127:0] window_data,

  input  logic         rpl_req_valid,
  output logic         rpl_req_ready,
  input  logic [31:0]  rpl_req_start,
  input  logic [11:0]  rpl_req_count,
  output logic         rpl_valid,
  input  logic         rpl_ready,
  output logic [31:0]  rpl_data,
  output logic         rpl_last,
  output logic         rpl_err,

  output logic         req_pending,
  output logic         writing,
  output logic         written,
  output logic         busy
);

  // ring write
  logic [3:0]         write_bank;
  logic [8:0]         write_word;
  logic [31:0]        write_data;
  logic               write_now;
  logic [1:0]         write_age;

  // banks
  logic [3:0]         bank_enable;
  logic [8:0]         bank_addr [4];
  logic [31:0]        bank_rdata [4];

  // request pins and queue, always clocked
  logic               accept;
  logic [31:0]        req_start;
  logic [11:0]        req_count;
  logic [31:0]        older_start;
  logic [11:0]        older_count;
  logic [1:0]         queue_tail;
  logic [1:0]         queue_head;
  logic               queue_filled;
  logic               first_slot;
  logic               head_older;
  logic               awake;
  logic [1:0]         window_hold;

  // stream engine
  logic               take_up;
  logic [31:0]        head_start;
  logic [11:0]        head_count;
  logic [31:0]        head_offset;
  logic               setup;
  logic               active;
  logic               fail;
  logic [11:0]        offset;
  logic               in_range;
  logic               count_ok;
  logic               took_write;
  logic               ring_full;
  logic               base_full;
  logic [11:0]        base_count;
  logic [11:0]        start_age;
  logic               unwritten;
  logic [10:0]        index;
  logic [11:0]        remaining;
  logic signed [12:0] distance;
  logic [3:0]         read_bank;
  logic               error_req;
  logic [2:0]         credit;

  logic               waiting;
  logic               read_granted;
  logic               issued;
  logic               final_word;
  logic               pop;
  logic [2:0]         credit_next;
  logic signed [12:0] distance_next;
  logic [10:0]        index_next;
  logic               active_next;
  logic               fail_next;
  logic               lapped_next;
  logic               readable_next;
  logic               room_next;

  // reads on their way to the output stage
  logic [1:0]         flight_valid;
  logic [1:0]         flight_bank [2];
  logic [1:0]         flight_last;
  logic [1:0]         flight_err;

  // output stage
  logic [33:0]        arrive_word;
  logic [33:0]        head_word;
  logic [33:0]        spill [3];
  logic [1:0]         spill_count;
  logic [1:0]         spill_read;
  logic [1:0]         spill_write;
  logic               spill_any;
  logic               head_load;
  logic               spill_push;
  logic               spill_pop;

  // the sample is written one edge after the front end's pulse, from this
  // unit's own registers, because a reset must never cut a write
  always_ff @(posedge clk_replay) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      write_bank <= {4{wr_valid}} & (4'b0001 << wr_index[1:0]);
    end
  end

  always_ff @(posedge clk_replay) begin
    write_word <= wr_index[10:2];
    write_data <= wr_data;
  end

  assign write_now = |write_bank;
  assign writing   = write_now;

  // the two edges after a write, for the chirp scheduler's gate
  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      write_age <= '0;
    end else begin
      write_age <= {write_age[0], write_now};
    end
  end

  assign written = |write_age;

  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (write_now) begin
      write_count <= write_count + 32'd1;
    end
  end

  // after a reset only the samples written since are held, even once the
  // count wraps back below 2048
  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
    end else if (write_count[11]) begin
      ring_full <= 1'b1;
    end
  end

  // the ring address comes from wr_index, the count from the writes
  always_ff @(posedge clk_replay) begin
    if (rst_n && wr_valid) begin
      assert (wr_index == write_count + 32'(write_now));
    end
  end

  // bank arbitration: write, dechirper, replay port
  // busy and awake show that clk_replay runs at this edge and the next, so a
  // window read is never granted on a stopped clock
  assign window_grant = window_read & ~write_now & busy & awake;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = write_bank[b] | window_grant | (read_bank[b] & ~window_read);
      if (write_bank[b]) begin
        bank_addr[b] = write_word;
      end else if (window_read) begin
        bank_addr[b] = window_addr;
      end else begin
        bank_addr[b] = index[10:2];
      end
    end
  end

  pdet_sram_1p512x32 u_bank0 (
    .clk   (clk_replay),
    .enable(bank_enable[0]),
    .write (write_bank[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  pdet_sram_1p512x32 u_bank1 (
    .clk   (clk_replay),
    .enable(bank_enable[1]),
    .write (write_bank[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  pdet_sram_1p512x32 u_bank2 (
    .clk   (clk_replay),
    .enable(bank_enable[2]),
    .write (write_bank[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  pdet_sram_1p512x32 u_bank3 (
    .clk   (clk_replay),
    .enable(bank_enable[3]),
    .write (write_bank[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  assign window_data = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // request pins and queue
  // a transfer at edge t shows in accept after t and enters the queue at
  // t+1, so ready falls for a pending accept as well as for a filled queue
  // and at most two requests are taken before it falls
  assign queue_filled = queue_tail != queue_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept        <= 1'b0;
      queue_tail    <= '0;
      first_slot    <= 1'b0;
      req_pending   <= 1'b0;
      rpl_req_ready <= 1'b0;
    end else begin
      accept <= rpl_req_valid & rpl_req_ready;
      if (accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (accept & ~queue_filled) begin
        first_slot <= queue_tail[0];
      end
      req_pending <= accept | (queue_filled ? ~waiting : rpl_req_valid);

      // the power unit opens clk_replay one edge after it sees pending or
      // busy, so two edges of either mean that the gate is open
      rpl_req_ready <= ~queue_filled & ~accept & (req_pending | busy) & awake;
    end
  end

  // busy and awake gate the window grant, so they clear synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake       <= 1'b0;
      window_hold <= '0;
      busy        <= 1'b0;
    end else begin
      awake <= req_pending | busy;

      // a load reads every fourth cycle at D = 1
      if (window_read) begin
        window_hold <= 2'd3;
      end else if (window_hold != '0) begin
        window_hold <= window_hold - 2'd1;
      end

      busy <= window_read | (window_hold != '0) | write_now | setup | (credit != '0)
            | ((active | queue_filled) & ~waiting);
    end
  end

  // The pins load only while ready is high, so a second request of a burst
  // waits in them. The first one moves to the older entry as it is accepted
  // into the empty queue. Both groups sit on gates of their own on clk, so
  // they leave the idle clock floor.
  logic clk_request;
  logic clk_older;

  pdet_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (rpl_req_ready),
    .scan_en   (scan_en),
    .gated_clk (clk_request)
  );

  pdet_clock_gate u_gate_older (
    .clk       (clk),
    .enable    (accept & ~queue_filled),
    .scan_en   (scan_en),
    .gated_clk (clk_older)
  );

  always_ff @(posedge clk_request) begin
    req_start <= rpl_req_start;
    req_count <= rpl_req_count;
  end

  always_ff @(posedge clk_older) begin
    older_start <= req_start;
    older_count <= req_count;
  end

  // take-up, once the last word of the previous stream is in the output stage
  assign take_up     = queue_filled & ~setup & ~active & ~|flight_valid;
  assign head_older  = queue_head[0] == first_slot;
  assign head_start  = head_older ? older_start : req_start;
  assign head_count  = head_older ? older_count : req_count;
  assign head_offset = head_start - write_count;

  // issue
  assign read_granted = |(read_bank & ~write_bank) & ~window_read;
  assign issued       = read_granted | error_req;
  assign final_word   = error_req | (remaining == 12'd1);
  assign pop          = rpl_valid & rpl_ready;
  assign credit_next  = credit + 3'(issued) - 3'(pop);

  // The head stream waits for an unwritten sample with no word out. Its gate
  // may then close, and a queued request does not hold it open, because the
  // ring write that the stream waits for opens the gate a cycle ahead.
  assign waiting = active & ~setup & ~fail & ~error_req & (distance[12] | distance[11:0] == '0)
                 & (credit == '0) & ~rpl_valid;

  // a start older than the first sample since reset was never written
  assign start_age = ~offset + 12'd1;
  assign unwritten = offset[11] & ~base_full & (start_age > base_count);

  // distance is write_count - index, and the sample is held from 1 to 2048
  always_comb begin
    if (setup) begin
      distance_next = $signed(~{offset[11], offset}) + $signed(13'd1 + 13'(took_write) + 13'(write_now));
      fail_next     = ~count_ok | ~in_range | unwritten;
    end else begin
      distance_next = distance + $signed(13'(write_now)) - $signed(13'(read_granted));
      fail_next     = fail;
    end
  end

  assign index_next    = index + 11'(read_granted);
  assign active_next   = setup | (active & ~(issued & final_word));
  assign lapped_next   = ~distance_next[12] & distance_next[11] & |distance_next[10:0];
  assign readable_next = ~distance_next[12] & |distance_next[11:0] & ~lapped_next;
  assign room_next     = credit_next != 3'd4;

  always_ff @(posedge clk_replay) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else if (active_next & ~fail_next & readable_next & room_next) begin
      read_bank <= 4'b0001 << index_next[1:0];
    end else begin
      read_bank <= '0;
    end
  end

  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      queue_head   <= '0;
      setup        <= 1'b0;
      active       <= 1'b0;
      fail         <= 1'b0;
      error_req    <= 1'b0;
      credit       <= '0;
      flight_valid <= '0;
    end else begin
      if (take_up) begin
        queue_head <= queue_head + 2'd1;
      end
      setup        <= take_up;
      active       <= active_next;
      fail         <= fail_next;
      error_req    <= active_next & (fail_next | lapped_next) & room_next;
      credit       <= credit_next;
      flight_valid <= {flight_valid[0], issued};
    end
  end

  always_ff @(posedge clk_replay) begin
    if (take_up) begin
      index      <= head_start[10:0];
      remaining  <= head_count;
      offset     <= head_offset[11:0];
      in_range   <= &head_offset[31:11] | ~|head_offset[31:11];
      count_ok   <= |head_count & (~head_count[11] | ~|head_count[10:0]);
      took_write <= write_now;
      base_count <= write_count[11:0];
      base_full  <= ring_full;
    end else begin
      index     <= index_next;
      remaining <= remaining - 12'(issued);
    end
    distance       <= distance_next;
    flight_bank[0] <= index[1:0];
    flight_last[0] <= final_word;
    flight_err[0]  <= error_req;
    flight_bank[1] <= flight_bank[0];
    flight_last[1] <= flight_last[0];
    flight_err[1]  <= flight_err[0];
  end

  // output stage: rpl_* and three words behind it
  // a read lands two edges after its grant and is issued only while fewer
  // than four words are out and not yet taken, which keeps one word a cycle
  // under full ready without overflowing the stage
  assign arrive_word = {flight_err[1] ? 32'd0 : bank_rdata[flight_bank[1]], flight_last[1], flight_err[1]};
  assign spill_any   = spill_count != '0;
  assign head_word   = spill_any ? spill[spill_read] : arrive_word;
  assign head_load   = ~rpl_valid | rpl_ready;
  assign spill_pop   = head_load & spill_any;
  assign spill_push  = flight_valid[1] & (spill_any | ~head_load);

  always_ff @(posedge clk_replay or negedge rst_n) begin
    if (!rst_n) begin
      rpl_valid   <= 1'b0;
      rpl_last    <= 1'b0;
      rpl_err     <= 1'b0;
      spill_count <= '0;
      spill_read  <= '0;
      spill_write <= '0;
    end else begin
      if (head_load) begin
        rpl_valid <= spill_any | flight_valid[1];
      end
      if (head_load & (spill_any | flight_valid[1])) begin
        rpl_last <= head_word[1];
        rpl_err  <= head_word[0];
      end
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_pop);
      if (spill_push) begin
        spill_write <= (spill_write == 2'd2) ? 2'd0 : spill_write + 2'd1;
      end
      if (spill_pop) begin
        spill_read <= (spill_read == 2'd2) ? 2'd0 : spill_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_replay) begin
    if (head_load & (spill_any | flight_valid[1])) begin
      rpl_data <= head_word[33:2];
    end
    if (spill_push) begin
      spill[spill_write] <= arrive_word;
    end
  end

endmodule
