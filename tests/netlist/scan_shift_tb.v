`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 106;
  parameter SHIFTS = 1000;
  parameter MIN_WINDOW = 64;              // bits that a measured length must explain
  parameter RESET_CYCLES = 20;            // ring_clk cycles
  parameter RUN_SHORTEST = 8;
  parameter RUN_LONGEST = 40;

  // CLOCKS
  reg functional_clocks = 1'b1;
  reg shifting = 1'b0;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.625 clk = functional_clocks ? ~clk : 1'b0;
  always #5 ring_clk = functional_clocks ? ~ring_clk : 1'b0;
  always #5 scan_clk = shifting ? ~scan_clk : 1'b0;

  // CONTROLS
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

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
    .ring_in_valid    (1'b0),
    .ring_in_first    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (),
    .ring_out_first   (),
    .ring_out_data    (),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .mbist_mode       (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // EXPECTED CHAINS
  // One line per chain from the netlist trace: index, map length and inversion parity.
  reg [15:0] chain_table [0:3*CHAINS-1];
  reg [8*256-1:0] chain_file;
  integer map_length [0:CHAINS-1];
  reg parity [0:CHAINS-1];

  // STREAMS
  // Each chain gets its own random runs of equal bits. Few transitions keep the logic behind the
  // flops quiet, which shortens the simulation.
  reg [CHAINS-1:0] driven [0:SHIFTS-1];
  reg [CHAINS-1:0] seen [0:SHIFTS-1];
  reg [CHAINS-1:0] level;
  integer run_left [0:CHAINS-1];
  integer seed = 1;

  // Compare the output stream of a chain with its input stream delayed by lag shifts. Returns the
  // number of wrong bits, or stops at the first one when asked.
  function integer wrong_bits;
    input integer chain;
    input integer lag;
    input invert;
    input stop_early;
    integer t;
    begin
      wrong_bits = 0;
      for (t = lag; t < SHIFTS && !(stop_early && wrong_bits > 0); t = t + 1)
        if (seen[t][chain] !== (driven[t - lag][chain] ^ invert))
          wrong_bits = wrong_bits + 1;
    end
  endfunction

  function integer first_wrong;
    input integer chain;
    input integer lag;
    input invert;
    integer t;
    begin
      first_wrong = -1;
      for (t = SHIFTS - 1; t >= lag; t = t - 1)
        if (seen[t][chain] !== (driven[t - lag][chain] ^ invert))
          first_wrong = t;
    end
  endfunction

  // SEQUENCE
  integer t;
  integer chain;
  integer lag;
  integer measured;
  reg measured_invert;
  integer wrong;
  integer failures;
  integer longest;
  reg [8*16-1:0] label;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL: no +chains=<file>");
      $finish_and_return(1);
    end
    for (t = 0; t < 3 * CHAINS; t = t + 1)
      chain_table[t] = 16'hxxxx;
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_table[3 * chain] !== chain || ^chain_table[3 * chain + 1] === 1'bx) begin
        $display("FAIL: chain table %0s has no entry for chain %0d", chain_file, chain);
        $finish_and_return(1);
      end
      map_length[chain] = chain_table[3 * chain + 1];
      parity[chain] = chain_table[3 * chain + 2];
      if (map_length[chain] > longest)
        longest = map_length[chain];
    end
    if (SHIFTS < 2 * longest + MIN_WINDOW) begin
      $display("FAIL: %0d shifts do not fill the longest chain (%0d) twice", SHIFTS, longest);
      $finish_and_return(1);
    end

    // functional reset, then both functional clocks stop low before the muxes turn to scan_clk
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    functional_clocks = 1'b0;
    #20;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #20;
    shifting = 1'b1;
    $display("shift starts at %0.1f ns, %0d shifts", $realtime, SHIFTS);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      level[chain] = $random(seed);
      run_left[chain] = {$random(seed)} % RUN_LONGEST;
    end

    // SHIFT
    // scan_out is sampled and scan_in driven at the falling edge, so after n flops out[t + n] is
    // in[t] inverted n times.
    for (t = 0; t < SHIFTS; t = t + 1) begin
      @(negedge scan_clk);
      seen[t] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (run_left[chain] == 0) begin
          level[chain] = ~level[chain];
          run_left[chain] = RUN_SHORTEST + {$random(seed)} % (RUN_LONGEST - RUN_SHORTEST + 1);
        end
        run_left[chain] = run_left[chain] - 1;
      end
      driven[t] = level;
      scan_in = level;
    end
    @(negedge scan_clk);
    shifting = 1'b0;
    $display("shift ends at %0.1f ns", $realtime);

    // VERDICT
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = -1;
      measured_invert = 1'b0;
      for (lag = 1; lag <= SHIFTS - MIN_WINDOW && measured < 0; lag = lag + 1)
        if (wrong_bits(chain, lag, 1'b0, 1'b1) == 0) begin
          measured = lag;
          measured_invert = 1'b0;
        end else if (wrong_bits(chain, lag, 1'b1, 1'b1) == 0) begin
          measured = lag;
          measured_invert = 1'b1;
        end

      if (chain < 96)
        $sformat(label, "pe %0d chain %0d", chain / 16, chain % 16);
      else
        $sformat(label, "top chain %0d", chain - 96);
      wrong = wrong_bits(chain, map_length[chain], parity[chain], 1'b0);

      if (measured >= 0 && measured == map_length[chain] && measured_invert == parity[chain] && wrong == 0)
        $display("chain %3d  %14s  length %3d  map %3d  inverting %0d  PASS", chain, label, measured,
                 map_length[chain], parity[chain]);
      else begin
        failures = failures + 1;
        if (measured < 0)
          $display("chain %3d  %14s  length none  map %3d  FAIL: %0d of %0d bits wrong, first at shift %0d",
                   chain, label, map_length[chain], wrong, SHIFTS - map_length[chain],
                   first_wrong(chain, map_length[chain], parity[chain]));
        else if (measured != map_length[chain])
          $display("chain %3d  %14s  length %3d  map %3d  FAIL: length differs from the map", chain, label,
                   measured, map_length[chain]);
        else
          $display("chain %3d  %14s  length %3d  map %3d  FAIL: inverting %0d, expected %0d", chain, label,
                   measured, map_length[chain], measured_invert, parity[chain]);
      end
    end

    if (failures == 0) begin
      $display("PASS: %0d chains flushed over %0d shifts", CHAINS, SHIFTS);
      $finish;
    end else begin
      $display("FAIL: %0d of %0d chains failed", failures, CHAINS);
      $finish_and_return(1);
    end
  end

endmodule
