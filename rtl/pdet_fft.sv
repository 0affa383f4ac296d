module pdet_fft (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,
  input  logic        job_buffer,
  input  logic [1:0]  job_sf,
  input  logic [31:0] job_end_index,
  output logic        job_ready,
  output logic        buffer_free [2],

  input  logic        load_write,
  input  logic        load_buffer,
  input  logic [8:0]  load_addr,
  input  logic [31:0] load_data,

  output logic        twiddle_read,
  output logic [9:0]  twiddle_angle,
  input  logic        twiddle_grant,

  output logic        cmul_request,
  output logic [31:0] cmul_operand,
  input  logic [65:0] product_re,
  input  logic [65:0] product_im,

  output logic        bin_valid,
  output logic        bin_first,
  output logic        bin_last,
  output logic [8:0]  bin_index_a,
  output logic [31:0] bin_data_a,
  output logic [8:0]  bin_index_b,
  output logic [31:0] bin_data_b,
  output logic [1:0]  bin_sf,
  output logic [31:0] bin_end_index,
  output logic        busy,
  output logic        search
);

  // job
  logic        active;
  logic        job_buffer_q;
  logic [1:0]  job_sf_q;
  logic [31:0] job_end_q;
  logic [7:0]  count_mask;
  logic        job_accept;
  logic        job_done;

  // stage
  logic [7:0]  stage_mask;
  logic [8:1]  stage_bit;
  logic        last_stage;
  logic [8:0]  angle_step;
  logic        stage_advance;

  // issue side
  logic [7:0]  issue_count;
  logic [8:0]  angle;
  logic        issue;
  logic        issue_last;
  logic [8:0]  issue_i;
  logic [7:0]  issue_j_word;
  logic        issue_swap;
  logic        pipe_busy;

  // store ports
  logic        read_enable [2];
  logic [7:0]  read_addr [2];
  logic [31:0] store_rdata [4];
  logic        store_write_enable [4];
  logic [7:0]  store_write_addr [4];
  logic [31:0] store_wdata [4];

  // registered loads
  logic        load_write_q;
  logic        load_buffer_q;
  logic        load_bank_q;
  logic [7:0]  load_word_q;
  logic [31:0] load_data_q;

  // butterfly pipeline
  logic [6:1]         valid;
  logic [2:0]         swap;
  logic [31:0]        bank_data [2];
  logic [31:0]        operand_a;
  logic [31:0]        a_product;
  logic [32:0]        rotated_re;
  logic [32:0]        rotated_im;
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;
  logic [31:0]        a_rotated;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [16:0] half_sum_re;
  logic signed [16:0] half_sum_im;
  logic signed [16:0] half_diff_re;
  logic signed [16:0] half_diff_im;

  // write side
  logic [7:0]  retire_count;
  logic [8:0]  retire_i;
  logic        retire_last;
  logic        out_write;
  logic        out_swap;
  logic [8:0]  out_i;
  logic [7:0]  out_j_word;
  logic [31:0] out_a;
  logic [31:0] out_b;

  // point index of operand a, the butterfly count with a zero inserted at bit s
  function automatic logic [8:0] point_index(input logic [7:0] count, input logic [7:0] below);
    point_index = ({1'b0, count} & {1'b0, below}) | ({count, 1'b0} & ~{below, 1'b1});
  endfunction

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      sat16 = {value[16], {15{~value[16]}}};
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // job control
  assign job_ready  = !active;
  assign job_accept = job_start && !active;
  assign count_mask = {job_sf_q[1], |job_sf_q, 6'h3f};

  // stage s sets the bits below s in stage_mask and bit s in stage_bit
  assign stage_bit  = stage_mask & ~{1'b0, stage_mask[7:1]};
  assign last_stage = (stage_mask == count_mask);

  // twiddle step 1024 / 2^(s+1), zero at stage 0
  always_comb begin
    angle_step[0] = 1'b0;
    for (int b = 1; b < 9; b++) begin
      angle_step[b] = stage_bit[9 - b];
    end
  end

  assign issue        = twiddle_read && twiddle_grant;
  assign issue_last   = &(issue_count | ~count_mask);
  assign issue_i      = point_index(issue_count, stage_mask);
  assign issue_j_word = issue_i[8:1] | stage_bit;
  assign issue_swap   = ^issue_i;

  // the next stage may read once the last write is in the output register
  assign pipe_busy     = read_enable[0] || read_enable[1] || (|valid[5:1]);
  assign stage_advance = active && !twiddle_read && !last_stage && !pipe_busy;

  assign retire_i    = point_index(retire_count, stage_mask);
  assign retire_last = &(retire_count | ~count_mask);
  assign job_done    = valid[6] && last_stage && retire_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      job_sf_q       <= 2'd0;
      stage_mask     <= 8'd0;
      issue_count    <= 8'd0;
      angle          <= 9'd0;
      retire_count   <= 8'd0;
      buffer_free[0] <= 1'b1;
      buffer_free[1] <= 1'b1;
      busy           <= 1'b0;
      search         <= 1'b0;
    end else begin
      if (job_accept) begin
        active                  <= 1'b1;
        job_sf_q                <= job_sf;
        stage_mask              <= 8'd0;
        buffer_free[job_buffer] <= 1'b0;
      end else if (job_done) begin
        active                    <= 1'b0;
        buffer_free[job_buffer_q] <= 1'b1;
      end

      // counters wrap to zero at the end of every stage
      if (issue) begin
        issue_count <= (issue_count + 8'd1) & count_mask;
        angle       <= angle + angle_step;
      end

      if (stage_advance) begin
        stage_mask <= {stage_mask[6:0], 1'b1};
      end

      if (valid[6]) begin
        retire_count <= (retire_count + 8'd1) & count_mask;
      end

      busy <= job_accept || (active && !job_done) || load_write;

      // the last stage wakes the peak finder, at least eight edges before its first bin
      search <= active && last_stage;
    end
  end

  // the twiddle request enables the table, so reset clears it synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_read <= 1'b0;
    end else if (stage_advance) begin
      twiddle_read <= 1'b1;
    end else if (issue && issue_last) begin
      twiddle_read <= 1'b0;
    end else if (job_accept) begin
      twiddle_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      job_buffer_q <= job_buffer;
      job_end_q    <= job_end_index;
    end
  end

  assign twiddle_angle = {1'b0, angle};
  assign bin_sf        = job_sf_q;
  assign bin_end_index = job_end_q;

  // store reads issued with the twiddle grant, one enable per buffer and one address per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable[0] <= 1'b0;
      read_enable[1] <= 1'b0;
    end else begin
      read_enable[0] <= issue && !job_buffer_q;
      read_enable[1] <= issue && job_buffer_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr[0] <= issue_swap ? issue_j_word : issue_i[8:1];
    read_addr[1] <= issue_swap ? issue_i[8:1] : issue_j_word;
    swap         <= {swap[1:0], issue_swap};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[5:1], read_enable[0] || read_enable[1]};
    end
  end

  // operands and twiddle meet three edges after the grant, and operand b
  // leaves for the multiplier
  assign bank_data[0] = job_buffer_q ? store_rdata[2] : store_rdata[0];
  assign bank_data[1] = job_buffer_q ? store_rdata[3] : store_rdata[1];

  assign cmul_request = valid[2];
  assign cmul_operand = swap[2] ? bank_data[0] : bank_data[1];

  always_ff @(posedge clk) begin
    operand_a <= swap[2] ? bank_data[1] : bank_data[0];
    a_product <= operand_a;
  end

  // product two edges later, with the rounding term
  assign rotated_re = product_re[65:33] + product_re[32:0] + 33'd16384;
  assign rotated_im = product_im[65:33] + product_im[32:0] + 33'd16384;

  always_ff @(posedge clk) begin
    t_re      <= 18'(rotated_re >> 15);
    t_im      <= 18'(rotated_im >> 15);
    a_rotated <= a_product;
  end

  // add and subtract, halved
  assign a_re = a_rotated[31:16];
  assign a_im = a_rotated[15:0];

  always_ff @(posedge clk) begin
    half_sum_re  <= 17'((18'(a_re) + t_re) >>> 1);
    half_sum_im  <= 17'((18'(a_im) + t_im) >>> 1);
    half_diff_re <= 17'((18'(a_re) - t_re) >>> 1);
    half_diff_im <= 17'((18'(a_im) - t_im) >>> 1);
  end

  // saturation and output register
  always_ff @(posedge clk) begin
    out_a      <= {sat16(half_sum_re), sat16(half_sum_im)};
    out_b      <= {sat16(half_diff_re), sat16(half_diff_im)};
    out_i      <= retire_i;
    out_j_word <= retire_i[8:1] | stage_bit;
    out_swap   <= ^retire_i;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
    end else begin
      out_write <= valid[6] && !last_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last  <= 1'b0;
    end else begin
      bin_valid <= valid[6] && last_stage;
      bin_first <= valid[6] && last_stage && (retire_count == 8'd0);
      bin_last  <= job_done;
    end
  end

  // the last stage has one group, so i is the position and j is i + N/2
  assign bin_index_a = out_i;
  assign bin_index_b = {out_j_word, out_i[0]};
  assign bin_data_a  = out_a;
  assign bin_data_b  = out_b;

  // window loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write_q <= 1'b0;
    end else begin
      load_write_q <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    load_buffer_q <= load_buffer;
    load_bank_q   <= ^load_addr;
    load_word_q   <= load_addr[8:1];
    load_data_q   <= load_data;
  end

  // write ports, butterfly results to the job's buffer and loads to the other
  for (genvar m = 0; m < 4; m++) begin : g_write
    localparam logic BUFFER = 1'(m / 2);
    localparam logic BANK   = 1'(m % 2);

    logic engine_hit;
    logic load_hit;
    logic takes_a;

    assign engine_hit = out_write && (job_buffer_q == BUFFER);
    assign load_hit   = load_write_q && (load_buffer_q == BUFFER) && (load_bank_q == BANK);
    assign takes_a    = (out_swap == BANK);

    assign store_write_enable[m] = engine_hit || load_hit;
    assign store_write_addr[m]   = !engine_hit ? load_word_q : takes_a ? out_i[8:1] : out_j_word;
    assign store_wdata[m]        = !engine_hit ? load_data_q : takes_a ? out_a : out_b;
  end

  pdet_sram_2p256x32 u_store0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .rdata        (store_rdata[0]),
    .write_enable (store_write_enable[0]),
    .write_addr   (store_write_addr[0]),
    .wdata        (store_wdata[0])
  );

  pdet_sram_2p256x32 u_store1 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[1]),
    .rdata        (store_rdata[1]),
    .write_enable (store_write_enable[1]),
    .write_addr   (store_write_addr[1]),
    .wdata        (store_wdata[1])
  );

  pdet_sram_2p256x32 u_store2 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[0]),
    .rdata        (store_rdata[2]),
    .write_enable (store_write_enable[2]),
    .write_addr   (store_write_addr[2]),
    .wdata        (store_wdata[2])
  );

  pdet_sram_2p256x32 u_store3 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .rdata        (store_rdata[3]),
    .write_enable (store_write_enable[3]),
    .write_addr   (store_write_addr[3]),
    .wdata        (store_wdata[3])
  );

endmodule
