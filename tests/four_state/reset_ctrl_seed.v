`timescale 1ns/1ps

module reset_ctrl_seed;

  parameter HOLD_CYCLES = 64;

  // The reset controller has no reset, and from unknown flops its next state never becomes known
  // in four-state simulation. It is held in RUN with the handshake flag clear, a state it can
  // power up in, until the ring side is known.
  initial begin
    force cluster_reset_tb.dut.\u_reset_ctrl.state[0]_reg .QN = 1'b1;
    force cluster_reset_tb.dut.\u_reset_ctrl.state[1]_reg .QN = 1'b1;
    force cluster_reset_tb.dut.\u_reset_ctrl.ack_low_seen_reg .QN = 1'b1;
    repeat (HOLD_CYCLES) @(posedge cluster_reset_tb.clk);
    @(negedge cluster_reset_tb.clk);
    release cluster_reset_tb.dut.\u_reset_ctrl.state[0]_reg .QN;
    release cluster_reset_tb.dut.\u_reset_ctrl.state[1]_reg .QN;
    release cluster_reset_tb.dut.\u_reset_ctrl.ack_low_seen_reg .QN;
    $display("reset controller seeded in RUN for the first %0d clk cycles", HOLD_CYCLES);
  end

endmodule
