`timescale 1ns/1ps

module cluster_reset_tb;

  parameter RESET_CYCLES = 200;
  parameter RUN_CYCLES = 200;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.625 clk = ~clk;

  // ring_clk is started off the clk grid so that the two domains drift against each other
  initial begin
    #3.17;
    forever #5 ring_clk = ~ring_clk;
  end

  // INPUTS
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg mesh_rx_alive = 1'b1;

  // OUTPUTS
  wire        mesh_n_rx_credit;
  wire        mesh_n_tx_valid;
  wire [4:0]  mesh_n_tx_tag;
  wire [31:0] mesh_n_tx_data;
  wire        mesh_n_tx_alive;
  wire        mesh_e_rx_credit;
  wire        mesh_e_tx_valid;
  wire [4:0]  mesh_e_tx_tag;
  wire [31:0] mesh_e_tx_data;
  wire        mesh_e_tx_alive;
  wire        mesh_s_rx_credit;
  wire        mesh_s_tx_valid;
  wire [4:0]  mesh_s_tx_tag;
  wire [31:0] mesh_s_tx_data;
  wire        mesh_s_tx_alive;
  wire        mesh_w_rx_credit;
  wire        mesh_w_tx_valid;
  wire [4:0]  mesh_w_tx_tag;
  wire [31:0] mesh_w_tx_data;
  wire        mesh_w_tx_alive;
  wire        ring_out_valid;
  wire        ring_out_first;
  wire [15:0] ring_out_data;
  wire [105:0] scan_out;

  cluster dut (
    .mesh_n_rx_valid  (1'b0),
    .mesh_n_rx_tag    (5'd0),
    .mesh_n_rx_data   (32'd0),
    .mesh_n_rx_alive  (mesh_rx_alive),
    .mesh_n_rx_credit (mesh_n_rx_credit),
    .mesh_n_tx_valid  (mesh_n_tx_valid),
    .mesh_n_tx_tag    (mesh_n_tx_tag),
    .mesh_n_tx_data   (mesh_n_tx_data),
    .mesh_n_tx_alive  (mesh_n_tx_alive),
    .mesh_n_tx_credit (1'b0),
    .mesh_e_rx_valid  (1'b0),
    .mesh_e_rx_tag    (5'd0),
    .mesh_e_rx_data   (32'd0),
    .mesh_e_rx_alive  (mesh_rx_alive),
    .mesh_e_rx_credit (mesh_e_rx_credit),
    .mesh_e_tx_valid  (mesh_e_tx_valid),
    .mesh_e_tx_tag    (mesh_e_tx_tag),
    .mesh_e_tx_data   (mesh_e_tx_data),
    .mesh_e_tx_alive  (mesh_e_tx_alive),
    .mesh_e_tx_credit (1'b0),
    .mesh_s_rx_valid  (1'b0),
    .mesh_s_rx_tag    (5'd0),
    .mesh_s_rx_data   (32'd0),
    .mesh_s_rx_alive  (mesh_rx_alive),
    .mesh_s_rx_credit (mesh_s_rx_credit),
    .mesh_s_tx_valid  (mesh_s_tx_valid),
    .mesh_s_tx_tag    (mesh_s_tx_tag),
    .mesh_s_tx_data   (mesh_s_tx_data),
    .mesh_s_tx_alive  (mesh_s_tx_alive),
    .mesh_s_tx_credit (1'b0),
    .mesh_w_rx_valid  (1'b0),
    .mesh_w_rx_tag    (5'd0),
    .mesh_w_rx_data   (32'd0),
    .mesh_w_rx_alive  (mesh_rx_alive),
    .mesh_w_rx_credit (mesh_w_rx_credit),
    .mesh_w_tx_valid  (mesh_w_tx_valid),
    .mesh_w_tx_tag    (mesh_w_tx_tag),
    .mesh_w_tx_data   (mesh_w_tx_data),
    .mesh_w_tx_alive  (mesh_w_tx_alive),
    .mesh_w_tx_credit (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_first    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_clk         (1'b0),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .mbist_mode       (1'b0),
    .scan_in          (106'd0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  localparam PORTS = 15;

  wire [PORTS-1:0] unknown = {
    ^ring_out_data === 1'bx,
    ^ring_out_first === 1'bx,
    ^ring_out_valid === 1'bx,
    ^mesh_w_tx_alive === 1'bx,
    ^mesh_w_tx_valid === 1'bx,
    ^mesh_w_rx_credit === 1'bx,
    ^mesh_s_tx_alive === 1'bx,
    ^mesh_s_tx_valid === 1'bx,
    ^mesh_s_rx_credit === 1'bx,
    ^mesh_e_tx_alive === 1'bx,
    ^mesh_e_tx_valid === 1'bx,
    ^mesh_e_rx_credit === 1'bx,
    ^mesh_n_tx_alive === 1'bx,
    ^mesh_n_tx_valid === 1'bx,
    ^mesh_n_rx_credit === 1'bx
  };

  function [8*16-1:0] port_name;
    input integer index;
    begin
      case (index)
        0:  port_name = "mesh_n_rx_credit";
        1:  port_name = "mesh_n_tx_valid";
        2:  port_name = "mesh_n_tx_alive";
        3:  port_name = "mesh_e_rx_credit";
        4:  port_name = "mesh_e_tx_valid";
        5:  port_name = "mesh_e_tx_alive";
        6:  port_name = "mesh_s_rx_credit";
        7:  port_name = "mesh_s_tx_valid";
        8:  port_name = "mesh_s_tx_alive";
        9:  port_name = "mesh_w_rx_credit";
        10: port_name = "mesh_w_tx_valid";
        11: port_name = "mesh_w_tx_alive";
        12: port_name = "ring_out_valid";
        13: port_name = "ring_out_first";
        default: port_name = "ring_out_data";
      endcase
    end
  endfunction

  function [15:0] port_value;
    input integer index;
    begin
      case (index)
        0:  port_value = mesh_n_rx_credit;
        1:  port_value = mesh_n_tx_valid;
        2:  port_value = mesh_n_tx_alive;
        3:  port_value = mesh_e_rx_credit;
        4:  port_value = mesh_e_tx_valid;
        5:  port_value = mesh_e_tx_alive;
        6:  port_value = mesh_s_rx_credit;
        7:  port_value = mesh_s_tx_valid;
        8:  port_value = mesh_s_tx_alive;
        9:  port_value = mesh_w_rx_credit;
        10: port_value = mesh_w_tx_valid;
        11: port_value = mesh_w_tx_alive;
        12: port_value = ring_out_valid;
        13: port_value = ring_out_first;
        default: port_value = ring_out_data;
      endcase
    end
  endfunction

  // MONITOR
  // Cycles are counted from e0, the first clk edge that samples rst_n high, so reset cycles are
  // negative. Outputs are sampled at the falling edge, clear of the flop updates.
  integer cycle = -RESET_CYCLES - 1;
  reg [PORTS-1:0] history [-RESET_CYCLES-1:RUN_CYCLES-1];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (cycle < RUN_CYCLES)
      history[cycle] = unknown;

  // Last sampled cycle in which the port held the given state, or one before the first cycle.
  function integer last_seen;
    input integer index;
    input state;
    integer c;
    reg [PORTS-1:0] flags;
    begin
      last_seen = -RESET_CYCLES - 2;
      for (c = -RESET_CYCLES - 1; c <= cycle; c = c + 1) begin
        flags = history[c];
        if (flags[index] === state)
          last_seen = c;
      end
    end
  endfunction

  // SEQUENCE
  integer failures;
  integer i;
  reg [15:0] value;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);

    // the verdict is taken just after the monitor has sampled the last cycle
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;

    // VERDICT
    failures = 0;
    for (i = 0; i < PORTS; i = i + 1) begin
      value = port_value(i);
      if (unknown[i]) begin
        failures = failures + 1;
        if (i == PORTS - 1)
          $display("UNKNOWN %0s = %b at cycle %0d, unknown since cycle %0d", port_name(i), value[15:0], cycle,
                   last_seen(i, 1'b0) + 1);
        else
          $display("UNKNOWN %0s = %b at cycle %0d, unknown since cycle %0d", port_name(i), value[0], cycle,
                   last_seen(i, 1'b0) + 1);
      end else begin
        $display("known   %0s from cycle %0d", port_name(i), last_seen(i, 1'b1) + 1);
      end
    end

    if (^{mesh_n_tx_tag, mesh_n_tx_data, mesh_e_tx_tag, mesh_e_tx_data, mesh_s_tx_tag, mesh_s_tx_data,
          mesh_w_tx_tag, mesh_w_tx_data} === 1'bx)
      $display("note    mesh tx tag or data holds unknown bits (data outputs, not checked)");
    if (^scan_out === 1'bx)
      $display("note    scan_out holds unknown bits (not checked in func mode)");

    if (failures == 0) begin
      $display("PASS: no control output unknown %0d clk cycles after reset", RUN_CYCLES);
      $finish;
    end else begin
      $display("FAIL: %0d control outputs unknown %0d clk cycles after reset", failures, RUN_CYCLES);
      $finish_and_return(1);
    end
  end

endmodule
