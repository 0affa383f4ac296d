module pdet_apb
  import pdet_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_seen_apb,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        xreq,
  output logic        xwrite,
  output logic [11:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr
);

  logic xack_seen;
  logic core_reset;
  logic pending;
  logic launch;
  logic answer;
  logic status_access;

  // The synchronized acknowledge leaves reset high, so that after an apb
  // reset no request starts before an old acknowledge of the core is gone.
  pdet_sync #(
    .RESET_VALUE (1'b1)
  ) u_xack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (xack),
    .q     (xack_seen)
  );

  // access phase not yet answered
  assign pending = apb_psel && apb_penable && !apb_pready;

  assign launch        = pending && !xreq && !xack_seen && !core_rst_seen_apb;
  assign answer        = xreq && xack_seen && !core_rst_seen_apb;
  assign status_access = xaddr == ADDR_STATUS;

  // request and response
  // a transfer during a core reset ends at once with an error
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      xreq        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      xreq        <= launch || (xreq && !xack_seen && !core_rst_seen_apb);
      apb_pready  <= (pending && core_rst_seen_apb) || answer;
      apb_pslverr <= (pending && core_rst_seen_apb) || (answer && xerr);
    end
  end

  // read data, nonzero only in the cycle after an answer, so its gate opens
  // for the answer and for the edge that clears it again
  logic clk_read;

  pdet_clock_gate u_gate_read (
    .clk       (apb_pclk),
    .enable    (answer || apb_pready),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (answer && !xwrite && !xerr) begin
      apb_prdata <= {xrdata[31:1], xrdata[0] || (status_access && core_reset)};
    end else begin
      apb_prdata <= '0;
    end
  end

  // request data
  // not reset, so that an apb reset never changes it under a core access
  logic clk_launch;

  pdet_clock_gate u_gate_launch (
    .clk       (apb_pclk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (clk_launch)
  );

  always_ff @(posedge clk_launch) begin
    xwrite <= apb_pwrite;
    xaddr  <= apb_paddr;
    xwdata <= apb_pwdata;
  end

  // STATUS.core_reset
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_reset <= 1'b1;
    end else if (core_rst_seen_apb) begin
      core_reset <= 1'b1;
    end else if (answer && xwrite && !xerr && status_access && xwdata[0]) begin
      core_reset <= 1'b0;
    end
  end

endmodule
