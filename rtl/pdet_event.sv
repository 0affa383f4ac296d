module pdet_event #(
  parameter int SOURCES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] src_valid,
  output logic [SOURCES-1:0] src_ack,
  input  logic [63:0]        src_data [SOURCES],
  input  logic [SOURCES-1:0] src_drop,
  output logic               evt_valid,
  input  logic               evt_ready,
  output logic [63:0]        evt_data,
  output logic               overflow,
  output logic [15:0]        drops,
  input  logic               overflow_clear,
  output logic               busy
);

  localparam int DEPTH = 8;

  // bits only the chirp record sets
  localparam logic [63:0] CHIRP_ONLY = 64'h00ff_ff00_0000_0000;
  localparam int          STORED     = 61;

  logic               awake;
  logic [SOURCES-1:0] first;
  logic [63:0]        record;
  logic [STORED-1:0]  entry;
  logic               push;
  logic [STORED-1:0]  fifo [DEPTH];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         fifo_count;
  logic [3:0]         fifo_count_next;
  logic               move;
  logic               take;
  logic               head_load;
  logic               evt_valid_next;
  logic               spare_valid;
  logic [STORED-1:0]  spare_data;
  logic [STORED-1:0]  head_data;
  logic [3:0]         drop_count;
  logic [16:0]        drop_sum;

  // clock guard
  // The gate enable flop samples the same terms at the same edge, so while
  // awake is high the next edge is sure to pass the gate. A source is only
  // acknowledged then, because it lets go of its record at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= (|src_valid) || busy;
    end
  end

  // lowest source first
  assign first   = src_valid & (~src_valid + 1'b1);
  assign src_ack = (awake && fifo_count != 4'(DEPTH)) ? first : '0;
  assign push    = |src_ack;

  always_comb begin
    record = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source == SOURCES - 1) begin
        record = record | (src_data[source] & {64{first[source]}});
      end else begin
        record = record | (src_data[source] & {64{first[source]}} & ~CHIRP_ONLY);
      end
    end
  end

  // kinds 1 to 3 and sub-fields up to 5 leave bits 63, 62 and 59 at 0
  assign entry = {record[61:60], record[58:0]};

  // record fifo
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= entry;
    end
  end

  assign move = fifo_count != '0 && !spare_valid;
  assign fifo_count_next = fifo_count + {3'd0, push} - {3'd0, move};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, move};
      fifo_count    <= fifo_count_next;
    end
  end

  // output stage
  // evt_ready goes straight to the load enable of the head register. The
  // fifo only moves into the stage while the spare entry is free, so no
  // record waits on evt_ready in the fifo path.
  assign take           = evt_valid && evt_ready;
  assign head_load      = (!evt_valid || take) && (spare_valid || move);
  assign evt_valid_next = (evt_valid && !take) || spare_valid || move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid   <= 1'b0;
      spare_valid <= 1'b0;
      head_data   <= '0;
    end else begin
      evt_valid   <= evt_valid_next;
      spare_valid <= evt_valid && !take && (spare_valid || move);
      if (head_load) begin
        head_data <= spare_valid ? spare_data : fifo[read_pointer];
      end
    end
  end

  assign evt_data = {2'b00, head_data[60:59], 1'b0, head_data[58:0]};

  always_ff @(posedge clk) begin
    if (move) begin
      spare_data <= fifo[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= fifo_count_next != '0 || evt_valid_next;
    end
  end

  // drop count
  always_comb begin
    drop_count = '0;
    for (int source = 0; source < SOURCES; source++) begin
      drop_count = drop_count + {3'd0, src_drop[source]};
    end
  end

  assign drop_sum = (overflow_clear ? 17'd0 : {1'b0, drops}) + {13'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      drops    <= '0;
    end else begin
      overflow <= (overflow && !overflow_clear) || (|src_drop);
      drops    <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

endmodule
