`timescale 1ns/1ps

module mbist_tb;

  parameter RESET_CYCLES = 20;            // ring_clk cycles
  parameter RUN_LIMIT = 2700;             // clk cycles that a run must stay under
  parameter DONE_TIMEOUT = 8000;          // clk cycles from the start write to done
  parameter REPLY_TIMEOUT = 64;           // ring_clk cycles from a request to its response

  localparam MBIST_CTRL = 12'h020;
  localparam MBIST_STATUS = 12'h021;
  localparam MBIST_CYCLES = 12'h022;
  localparam MBIST_RESULT = 12'h028;

  localparam OK = 2'd0;
  localparam NOT_READY = 2'd1;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.17;
    forever #5 ring_clk = ~ring_clk;
  end

  // PORTS
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg ring_in_valid = 1'b0;
  reg ring_in_first = 1'b0;
  reg [15:0] ring_in_data = 16'd0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  cluster dut (
    .mesh_n_rx_valid  (1'b0),
    .mesh_n_rx_tag    (5'd0),
    .mesh_n_rx_data   (32'd0),
    .mesh_n_rx_alive  (1'b0),
    .mesh_n_rx_credit (),
    .mesh_n_tx_valid  (),
    .mesh_n_tx_tag    (),
    .mesh_n_tx_data   (),
    .mesh_n_tx_alive  (),
    .mesh_n_tx_credit (1'b0),
    .mesh_e_rx_valid  (1'b0),
    .mesh_e_rx_tag    (5'd0),
    .mesh_e_rx_data   (32'd0),
    .mesh_e_rx_alive  (1'b0),
    .mesh_e_rx_credit (),
    .mesh_e_tx_valid  (),
    .mesh_e_tx_tag    (),
    .mesh_e_tx_data   (),
    .mesh_e_tx_alive  (),
    .mesh_e_tx_credit (1'b0),
    .mesh_s_rx_valid  (1'b0),
    .mesh_s_rx_tag    (5'd0),
    .mesh_s_rx_data   (32'd0),
    .mesh_s_rx_alive  (1'b0),
    .mesh_s_rx_credit (),
    .mesh_s_tx_valid  (),
    .mesh_s_tx_tag    (),
    .mesh_s_tx_data   (),
    .mesh_s_tx_alive  (),
    .mesh_s_tx_credit (1'b0),
    .mesh_w_rx_valid  (1'b0),
    .mesh_w_rx_tag    (5'd0),
    .mesh_w_rx_data   (32'd0),
    .mesh_w_rx_alive  (1'b0),
    .mesh_w_rx_credit (),
    .mesh_w_tx_valid  (),
    .mesh_w_tx_tag    (),
    .mesh_w_tx_data   (),
    .mesh_w_tx_alive  (),
    .mesh_w_tx_credit (1'b0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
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
    .mbist_mode       (1'b1),
    .scan_in          (106'd0),
    .scan_out         ()
  );

  // CLK CYCLES
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESPONSE MONITOR
  // A packet is complete once its four flits have been seen. An unknown valid or first bit is
  // counted and ends the run.
  reg [15:0] packet [0:3];
  reg [15:0] reply [0:3];
  integer position = 4;
  integer replies = 0;
  integer unknown_framing = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && (ring_out_valid === 1'bx || (ring_out_valid === 1'b1 && ring_out_first === 1'bx)))
      unknown_framing = unknown_framing + 1;
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1)
        position = 0;
      if (position < 4) begin
        packet[position] = ring_out_data;
        position = position + 1;
        if (position == 4) begin
          reply[0] = packet[0];
          reply[1] = packet[1];
          reply[2] = packet[2];
          reply[3] = packet[3];
          replies = replies + 1;
        end
      end
    end
  end

  // RING ACCESS
  // One request at a time, header with hop count 0, flits driven at the falling edge.
  reg [1:0] reply_status;
  reg [31:0] reply_value;
  integer wait_cycles;
  integer replies_before;

  task ring_access;
    input write;
    input [3:0] stop;
    input [11:0] address;
    input [31:0] data;
    begin
      replies_before = replies;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = 1'b1;
      ring_in_data = {1'b0, write, 14'd0};
      @(negedge ring_clk);
      ring_in_first = 1'b0;
      ring_in_data = {stop, address};
      @(negedge ring_clk);
      ring_in_data = data[31:16];
      @(negedge ring_clk);
      ring_in_data = data[15:0];
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;

      wait_cycles = 0;
      while (replies == replies_before && wait_cycles < REPLY_TIMEOUT) begin
        @(negedge ring_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (replies == replies_before) begin
        $display("FAIL: no response to the %0s of stop %0d register 0x%03h within %0d ring_clk cycles",
                 write ? "write" : "read", stop, address, REPLY_TIMEOUT);
        $finish_and_return(1);
      end
      if (unknown_framing > 0) begin
        $display("FAIL: ring_out_valid or ring_out_first unknown in %0d ring_clk cycles", unknown_framing);
        $finish_and_return(1);
      end
      if (reply[0][15:14] !== {1'b1, write} || reply[1] !== {stop, address}) begin
        $display("FAIL: response %h %h does not answer the %0s of stop %0d register 0x%03h", reply[0], reply[1],
                 write ? "write" : "read", stop, address);
        $finish_and_return(1);
      end
      reply_status = reply[0][13:12];
      reply_value = {reply[2], reply[3]};
    end
  endtask

  task read_register;
    input [11:0] address;
    begin
      ring_access(1'b0, 4'd0, address, 32'd0);
      if (reply_status !== OK) begin
        $display("FAIL: read of register 0x%03h answered with status %0d", address, reply_status);
        $finish_and_return(1);
      end
    end
  endtask

  // WATCHDOG
  integer start_cycle = -1;

  always @(posedge clk)
    if (start_cycle >= 0 && cycle - start_cycle > DONE_TIMEOUT) begin
      $display("FAIL: MBIST timed out, not done %0d clk cycles after the start", DONE_TIMEOUT);
      $finish_and_return(1);
    end

  // SEQUENCE
  integer tries;
  integer pe;
  integer bank;
  integer failures;
  integer bad_banks;
  integer done_cycle;
  reg [31:0] status;
  reg [31:0] run_cycles;
  reg [7:0] result [0:5];

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    // The ring stops leave reset a few cycles after the pin and drop a packet that comes earlier.
    repeat (16) @(posedge ring_clk);

    // clk_ready
    tries = 0;
    reply_status = NOT_READY;
    while (reply_status === NOT_READY && tries < 16) begin
      ring_access(1'b0, 4'd0, MBIST_STATUS, 32'd0);
      tries = tries + 1;
    end
    if (reply_status !== OK) begin
      $display("FAIL: MBIST_STATUS still answered with status %0d after %0d reads", reply_status, tries);
      $finish_and_return(1);
    end
    if (reply_value[1:0] !== 2'b00) begin
      $display("FAIL: MBIST_STATUS reads %b after reset, expected neither busy nor done", reply_value[2:0]);
      $finish_and_return(1);
    end

    // START
    ring_access(1'b1, 4'd0, MBIST_CTRL, 32'd1);
    if (reply_status !== OK) begin
      $display("FAIL: write of MBIST_CTRL answered with status %0d", reply_status);
      $finish_and_return(1);
    end
    start_cycle = cycle;
    $display("start written at %0.1f ns (clk cycle %0d)", $realtime, cycle);

    // DONE
    status = 32'd0;
    while (status[1] !== 1'b1) begin
      read_register(MBIST_STATUS);
      status = reply_value;
      if (^status[2:0] === 1'bx) begin
        $display("FAIL: MBIST_STATUS reads %b", status[2:0]);
        $finish_and_return(1);
      end
    end
    done_cycle = cycle;
    $display("done read at %0.1f ns, %0d clk cycles after the start write", $realtime, done_cycle - start_cycle);
    start_cycle = -1;

    // RESULTS
    read_register(MBIST_CYCLES);
    run_cycles = reply_value;
    for (pe = 0; pe < 6; pe = pe + 1) begin
      read_register(MBIST_RESULT + pe);
      result[pe] = reply_value[7:0];
    end

    failures = 0;
    for (pe = 0; pe < 6; pe = pe + 1)
      for (bank = 0; bank < 8; bank = bank + 1)
        if (result[pe][bank] === 1'b0)
          $display("PE %0d bank %0d: pass", pe, bank);
        else if (result[pe][bank] === 1'b1) begin
          $display("PE %0d bank %0d: fail", pe, bank);
          failures = failures + 1;
        end else begin
          $display("PE %0d bank %0d: unknown", pe, bank);
          failures = failures + 1;
        end
    bad_banks = failures;

    $display("MBIST_STATUS %b (any failed, done, busy), MBIST_CYCLES %0d clk cycles", status[2:0], run_cycles);
    if (status[2] !== (bad_banks > 0)) begin
      $display("MBIST_STATUS any-failed bit disagrees with MBIST_RESULT");
      failures = failures + 1;
    end
    if (status[0] !== 1'b0) begin
      $display("MBIST_STATUS busy with done");
      failures = failures + 1;
    end
    if (^run_cycles === 1'bx || run_cycles == 0 || run_cycles >= RUN_LIMIT) begin
      $display("MBIST_CYCLES %0d is not between 1 and %0d", run_cycles, RUN_LIMIT - 1);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("PASS: 48 banks passed March C- in %0d clk cycles", run_cycles);
      $finish;
    end else begin
      $display("FAIL: %0d of 48 banks failed or unknown, %0d other errors", bad_banks, failures - bad_banks);
      $finish_and_return(1);
    end
  end

endmodule
