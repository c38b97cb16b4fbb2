`timescale 1ns/1ps

module scan_capture_tb;

  parameter CHAINS = 106;
  parameter SHIFTS = 391;                 // longest chain
  parameter PATTERNS = 16;
  parameter HALF_PERIOD = 5;              // scan_clk at 10 ns

  // TEST CONTROLS
  // Capture uses the shift setup with scan_en low: scan_mode passes scan_clk to both trees and
  // holds the internal resets off, so one scan_clk pulse loads D at every flop.
  reg scan_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // PRIMARY INPUTS
  // Each pattern holds its own random value on every data input through shift and capture.
  reg [3:0] rx_valid;
  reg [4*5-1:0] rx_tag;
  reg [4*32-1:0] rx_data;
  reg [3:0] rx_alive;
  reg [3:0] tx_credit;
  reg ring_in_valid;
  reg ring_in_first;
  reg [15:0] ring_in_data;

  wire [3:0] rx_credit;
  wire [3:0] tx_valid;
  wire [4*5-1:0] tx_tag;
  wire [4*32-1:0] tx_data;
  wire [3:0] tx_alive;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  cluster dut (
    .mesh_n_rx_valid  (rx_valid[0]),
    .mesh_n_rx_tag    (rx_tag[4:0]),
    .mesh_n_rx_data   (rx_data[31:0]),
    .mesh_n_rx_alive  (rx_alive[0]),
    .mesh_n_rx_credit (rx_credit[0]),
    .mesh_n_tx_valid  (tx_valid[0]),
    .mesh_n_tx_tag    (tx_tag[4:0]),
    .mesh_n_tx_data   (tx_data[31:0]),
    .mesh_n_tx_alive  (tx_alive[0]),
    .mesh_n_tx_credit (tx_credit[0]),
    .mesh_e_rx_valid  (rx_valid[1]),
    .mesh_e_rx_tag    (rx_tag[9:5]),
    .mesh_e_rx_data   (rx_data[63:32]),
    .mesh_e_rx_alive  (rx_alive[1]),
    .mesh_e_rx_credit (rx_credit[1]),
    .mesh_e_tx_valid  (tx_valid[1]),
    .mesh_e_tx_tag    (tx_tag[9:5]),
    .mesh_e_tx_data   (tx_data[63:32]),
    .mesh_e_tx_alive  (tx_alive[1]),
    .mesh_e_tx_credit (tx_credit[1]),
    .mesh_s_rx_valid  (rx_valid[2]),
    .mesh_s_rx_tag    (rx_tag[14:10]),
    .mesh_s_rx_data   (rx_data[95:64]),
    .mesh_s_rx_alive  (rx_alive[2]),
    .mesh_s_rx_credit (rx_credit[2]),
    .mesh_s_tx_valid  (tx_valid[2]),
    .mesh_s_tx_tag    (tx_tag[14:10]),
    .mesh_s_tx_data   (tx_data[95:64]),
    .mesh_s_tx_alive  (tx_alive[2]),
    .mesh_s_tx_credit (tx_credit[2]),
    .mesh_w_rx_valid  (rx_valid[3]),
    .mesh_w_rx_tag    (rx_tag[19:15]),
    .mesh_w_rx_data   (rx_data[127:96]),
    .mesh_w_rx_alive  (rx_alive[3]),
    .mesh_w_rx_credit (rx_credit[3]),
    .mesh_w_tx_valid  (tx_valid[3]),
    .mesh_w_tx_tag    (tx_tag[19:15]),
    .mesh_w_tx_data   (tx_data[127:96]),
    .mesh_w_tx_alive  (tx_alive[3]),
    .mesh_w_tx_credit (tx_credit[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .clk              (1'b0),
    .ring_clk         (1'b0),
    .scan_clk         (scan_clk),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (scan_en),
    .mbist_mode       (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  wire [177:0] outputs = {rx_credit, tx_valid, tx_tag, tx_data, tx_alive, ring_out_valid, ring_out_first,
                          ring_out_data};

  // SCAN_CLK
  // Inputs change and scan_out is sampled in the low phase, before the rising edge.
  task pulse;
    begin
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end
  endtask

  // SEQUENCE
  // Pattern p is shifted in while the response to pattern p - 1 is shifted out, and the last
  // unload shifts in zeros. A chain's stream is written in unload order, so its bit s comes from
  // the flop s places before scan_out.
  reg [CHAINS-1:0] seen [0:SHIFTS-1];
  reg [8*256-1:0] response_file;
  integer file;
  integer seed;
  integer pattern;
  integer shift;
  integer chain;
  integer unknown = 0;

  task unload;
    input integer response;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $fwrite(file, "chain %0d %0d ", response, chain);
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
          $fwrite(file, "%b", seen[shift][chain]);
          if (seen[shift][chain] !== 1'b0 && seen[shift][chain] !== 1'b1)
            unknown = unknown + 1;
        end
        $fwrite(file, "\n");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("responses=%s", response_file)) begin
      $display("FAIL: no +responses=<file>");
      $finish_and_return(1);
    end
    if ($value$plusargs("pattern_seed=%d", seed) == 0)
      seed = 1;
    file = $fopen(response_file, "w");
    if (file == 0) begin
      $display("FAIL: cannot write %0s", response_file);
      $finish_and_return(1);
    end
    $display("%0d patterns of %0d shifts on %0d chains, pattern seed %0d", PATTERNS, SHIFTS, CHAINS, seed);

    for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin
      // LOAD AND UNLOAD
      for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
        seen[shift] = scan_out;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          scan_in[chain] = pattern < PATTERNS ? $random(seed) : 1'b0;
        pulse;
      end
      if (pattern > 0)
        unload(pattern - 1);

      // CAPTURE
      if (pattern < PATTERNS) begin
        rx_valid = $random(seed);
        rx_tag = {$random(seed), $random(seed)};
        rx_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
        rx_alive = $random(seed);
        tx_credit = $random(seed);
        {ring_in_valid, ring_in_first, ring_in_data} = $random(seed);
        #(HALF_PERIOD);
        scan_en = 1'b0;
        pulse;
        $fwrite(file, "outputs %0d %b\n", pattern, outputs);
        if (^outputs === 1'bx)
          unknown = unknown + 1;
        scan_en = 1'b1;
        #(HALF_PERIOD);
        $display("pattern %0d captured at %0.1f ns", pattern, $realtime);
        $fflush;
      end
    end

    $fclose(file);
    $display("%0d shifts and %0d captures, %0.1f us of scan_clk", (PATTERNS + 1) * SHIFTS, PATTERNS,
             $realtime / 1000.0);
    if (unknown == 0) begin
      $display("PASS: %0d responses written to %0s, none unknown", PATTERNS, response_file);
      $finish;
    end else begin
      $display("FAIL: %0d unknown bits in the responses", unknown);
      $finish_and_return(1);
    end
  end

endmodule
