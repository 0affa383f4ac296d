module port_trace (
  input logic        clk,
  input logic [5:0]  agc_gain,
  input logic        evt_valid,
  input logic        evt_ready,
  input logic [63:0] evt_data,
  input logic        rpl_req_valid,
  input logic        rpl_req_ready,
  input logic        rpl_valid,
  input logic        rpl_ready,
  input logic [31:0] rpl_data,
  input logic        rpl_last,
  input logic        rpl_err,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  logic [143:0]    ports;
  logic [143:0]    last;
  longint unsigned cycle = 0;
  int              file;
  string           name = "ports.txt";

  assign ports = {agc_gain, evt_valid, evt_ready, evt_data, rpl_req_valid, rpl_req_ready, rpl_valid,
                  rpl_ready, rpl_data, rpl_last, rpl_err, apb_prdata, apb_pready, apb_pslverr};

  initial begin
    void'($value$plusargs("ports=%s", name));
    file = $fopen(name, "w");
  end

  // one line for each cycle in which a port changed
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 0 || ports !== last) begin
      $fwrite(file, "%0d %h\n", cycle, ports);
    end
    last <= ports;
  end

  final begin
    $fclose(file);
  end

endmodule

bind jessore_pdet port_trace u_port_trace (.*);
