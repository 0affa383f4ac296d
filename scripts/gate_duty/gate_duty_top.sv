module gate_duty_top;

  timeunit 1ns;
  timeprecision 1ps;

  power_top window ();

  localparam int GATES = 16;

  // root gate enables of the power unit
  logic [GATES-1:0] enables;
  string            names [GATES];
  int               lanes;
  longint unsigned  high [GATES];
  longint unsigned  cycles = 0;

  assign enables = GATES'({window.bench.dut.u_power.regs_enable,
                           window.bench.dut.u_power.event_enable,
                           window.bench.dut.u_power.peak_enable,
                           window.bench.dut.u_power.fft_enable,
                           window.bench.dut.u_power.dechirp_enable,
                           window.bench.dut.u_power.replay_enable,
                           window.bench.dut.u_power.dsss_gate_enable,
                           window.bench.dut.u_power.lane_gate_enable,
                           window.bench.dut.u_power.disc_enable,
                           window.bench.dut.u_power.fe_enable});

  initial begin
    lanes = $bits(window.bench.dut.u_power.lane_gate_enable);
    names[0] = "fe";
    names[1] = "disc";
    for (int lane = 0; lane < lanes; lane++) begin
      names[2 + lane] = $sformatf("lane%0d", lane);
    end
    names[2 + lanes] = "dsss";
    names[3 + lanes] = "replay";
    names[4 + lanes] = "dechirp";
    names[5 + lanes] = "fft";
    names[6 + lanes] = "peak";
    names[7 + lanes] = "event";
    names[8 + lanes] = "regs";
    for (int gate = 0; gate < GATES; gate++) begin
      high[gate] = 0;
    end
  end

  // the enable before each edge decides whether the edge passes its gate
  always @(posedge window.bench.clk) begin
    if (window.in_window) begin
      cycles <= cycles + 1;
      for (int gate = 0; gate < GATES; gate++) begin
        high[gate] <= high[gate] + longint'(enables[gate]);
      end
    end
  end

  final begin
    $display("GATE DUTY %s cycles %0d", window.window_kind, cycles);
    for (int gate = 0; gate < 9 + lanes; gate++) begin
      $display("GATE DUTY %s %s %0d %0.4f", window.window_kind, names[gate], high[gate],
               cycles == 0 ? 0.0 : real'(high[gate]) / real'(cycles));
    end
  end

endmodule
