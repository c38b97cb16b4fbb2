`timescale 1ns/1ps

module cluster_tb;
  import cluster_ref_pkg::*;

  // CLOCKS AND CONTROLS
  real clk_period;
  real ring_period;
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic mbist_mode = 0;
  logic [105:0] scan_in = '0;
  wire [105:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    ring_period = 9.96;
  end

  initial begin
    #0.1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_shift moves the phase once, in the next half period that starts
  real ring_shift = 0.0;
  initial begin
    real half;
    #3.37;
    forever begin
      half = ring_period / 2.0 + ring_shift;
      ring_shift = 0.0;
      #(half);
      ring_clk = ~ring_clk;
    end
  end

  initial
    forever #5.0 scan_clk = ~scan_clk;

  // MESH PINS (index 0 N, 1 E, 2 S, 3 W)
  logic rx_valid[4];
  logic [4:0] rx_tag[4];
  logic [31:0] rx_data[4];
  logic rx_alive[4];
  wire rx_credit[4];
  wire tx_valid[4];
  wire [4:0] tx_tag[4];
  wire [31:0] tx_data[4];
  wire tx_alive[4];
  logic tx_credit[4];

  // RING PINS
  logic ring_in_valid = 0;
  logic ring_in_first = 0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  cluster dut (
    .mesh_n_rx_valid(rx_valid[0]),
    .mesh_n_rx_tag(rx_tag[0]),
    .mesh_n_rx_data(rx_data[0]),
    .mesh_n_rx_alive(rx_alive[0]),
    .mesh_n_rx_credit(rx_credit[0]),
    .mesh_n_tx_valid(tx_valid[0]),
    .mesh_n_tx_tag(tx_tag[0]),
    .mesh_n_tx_data(tx_data[0]),
    .mesh_n_tx_alive(tx_alive[0]),
    .mesh_n_tx_credit(tx_credit[0]),
    .mesh_e_rx_valid(rx_valid[1]),
    .mesh_e_rx_tag(rx_tag[1]),
    .mesh_e_rx_data(rx_data[1]),
    .mesh_e_rx_alive(rx_alive[1]),
    .mesh_e_rx_credit(rx_credit[1]),
    .mesh_e_tx_valid(tx_valid[1]),
    .mesh_e_tx_tag(tx_tag[1]),
    .mesh_e_tx_data(tx_data[1]),
    .mesh_e_tx_alive(tx_alive[1]),
    .mesh_e_tx_credit(tx_credit[1]),
    .mesh_s_rx_valid(rx_valid[2]),
    .mesh_s_rx_tag(rx_tag[2]),
    .mesh_s_rx_data(rx_data[2]),
    .mesh_s_rx_alive(rx_alive[2]),
    .mesh_s_rx_credit(rx_credit[2]),
    .mesh_s_tx_valid(tx_valid[2]),
    .mesh_s_tx_tag(tx_tag[2]),
    .mesh_s_tx_data(tx_data[2]),
    .mesh_s_tx_alive(tx_alive[2]),
    .mesh_s_tx_credit(tx_credit[2]),
    .mesh_w_rx_valid(rx_valid[3]),
    .mesh_w_rx_tag(rx_tag[3]),
    .mesh_w_rx_data(rx_data[3]),
    .mesh_w_rx_alive(rx_alive[3]),
    .mesh_w_rx_credit(rx_credit[3]),
    .mesh_w_tx_valid(tx_valid[3]),
    .mesh_w_tx_tag(tx_tag[3]),
    .mesh_w_tx_data(tx_data[3]),
    .mesh_w_tx_alive(tx_alive[3]),
    .mesh_w_tx_credit(tx_credit[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  cluster_ref model;
  string test_name;
  int errors = 0;
  int checks = 0;
  longint edges = 0;
  longint ring_edges = 0;

  always @(negedge clk)
    edges <= edges + 1;

  always @(negedge ring_clk)
    ring_edges <= ring_edges + 1;

  task automatic finish_run();
    $display("FIGURE cycles %0d", edges);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED (%s, %0t ps, clk edge %0d): %s", test_name, $time, edges, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  always @(posedge clk)
    if (errors >= 20) begin
      $display("too many failures, stopping");
      finish_run();
    end

  // WATCHDOG
  real watchdog_us;
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 250.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run();
  end

  // MESH NEIGHBORS
  flit_t send_q[4][$];
  flit_t captured[4][$];
  int nb_credit[4];                // neighbor's credits for our input buffer
  bit nb_seen_alive[4];            // our tx_alive, registered by the neighbor
  bit nb_seen_alive_last[4];
  bit nb_link_up[4];
  bit nb_alive[4];
  bit nb_in_reset[4];              // link logic in reset, after its 8-cycle receive window
  int nb_fill[4];
  int nb_owed[4];
  int send_idle_pct[4];
  int drain_idle_pct[4];
  bit drain_hold[4];
  longint sent_count[4];
  longint last_send_edge[4];
  longint last_activity;
  longint tag_first_edge[32];
  longint tag_last_edge[32];
  int tag_count[32];
  bit monitors_on = 0;             // outputs are judged only once a reset has acted
  int record_side = -1;            // side whose send edges are kept in sent_edges
  longint sent_edges[$];

  initial begin
    for (int t = 0; t < 32; t++) begin
      tag_count[t] = 0;
      tag_first_edge[t] = 0;
      tag_last_edge[t] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      rx_valid[s] = 0;
      rx_alive[s] = 0;
      rx_tag[s] = '0;
      rx_data[s] = '0;
      tx_credit[s] = 0;
      nb_credit[s] = 0;
      nb_seen_alive[s] = 0;
      nb_seen_alive_last[s] = 0;
      nb_link_up[s] = 0;
      nb_alive[s] = 0;
      nb_in_reset[s] = 1;
      nb_fill[s] = 0;
      nb_owed[s] = 0;
      send_idle_pct[s] = 0;
      drain_idle_pct[s] = 0;
      drain_hold[s] = 0;
      sent_count[s] = 0;
      last_send_edge[s] = 0;
    end
  end

  // Tasks live in a class, and Verilator does not wake continuous logic on a class write,
  // so pins that tasks control are registered here from request variables.
  bit rst_n_set = 0;
  bit ring_rst_n_set = 0;
  bit mbist_mode_set = 0;
  bit scan_mode_set = 0;
  bit scan_en_set = 0;
  bit scan_shift = 0;              // random scan_in on every scan_clk cycle

  always @(posedge clk) begin
    rst_n <= rst_n_set;
    mbist_mode <= mbist_mode_set;
    scan_mode <= scan_mode_set;
    scan_en <= scan_en_set;
    for (int s = 0; s < 4; s++)
      rx_alive[s] <= nb_alive[s];
  end

  always @(negedge scan_clk)
    scan_in <= scan_shift ? {42'($urandom), $urandom, $urandom} : '0;

  always @(posedge ring_clk)
    ring_rst_n <= ring_rst_n_set;

  // RST_N PULSE AT ANY PHASE
  // The pin is written directly at pulse_phase after a falling clk edge, and again pulse_cycles
  // periods later, so both edges fall between clk edges. rst_n_set follows each write so that the
  // registered drive above holds the same level through the pulse.
  bit pulse_request = 0;
  int pulse_cycles = 1;
  real pulse_phase = 0.0;          // ns after the falling clk edge
  longint pulse_edge;              // clk edge count when the pin fell

  always @(negedge clk)
    if (pulse_request) begin
      #(pulse_phase);
      pulse_edge = edges;
      rst_n_set = 0;
      rst_n = 0;
      #(pulse_cycles * clk_period);
      rst_n_set = 1;
      rst_n = 1;
      pulse_request = 0;
    end

  function automatic string side_name(int s);
    case (s)
      0: return "N";
      1: return "E";
      2: return "S";
      default: return "W";
    endcase
  endfunction

  always @(posedge clk) begin
    flit_t item;
    flit_t head;
    int source;
    bit link_up;
    for (int s = 0; s < 4; s++) begin
      nb_seen_alive_last[s] = nb_seen_alive[s];
      nb_seen_alive[s] = tx_alive[s] === 1'b1;

      // credits returned by the cluster
      if (monitors_on && rx_credit[s] === 1'b1) begin
        if (nb_in_reset[s])
          fail($sformatf("credit on %s while the neighbor is in reset", side_name(s)));
        nb_credit[s]++;
      end
      if (!nb_seen_alive[s] || !nb_alive[s])
        nb_credit[s] = 0;
      if (nb_credit[s] > 5)
        fail($sformatf("neighbor %s holds %0d credits, more than the 5 buffer entries", side_name(s), nb_credit[s]));

      // flits from the cluster
      if (monitors_on && tx_valid[s] === 1'b1) begin
        last_activity = edges;
        if (tag_count[tx_tag[s]] == 0)
          tag_first_edge[tx_tag[s]] = edges;
        tag_last_edge[tx_tag[s]] = edges;
        tag_count[tx_tag[s]]++;
        if (tx_alive[s] !== 1'b1)
          fail($sformatf("flit on %s while mesh_tx_alive is low", side_name(s)));
        if (nb_in_reset[s])
          fail($sformatf("flit on %s sent to a neighbor in reset", side_name(s)));
        else if (nb_fill[s] >= 5)
          fail($sformatf("flit on %s overflows the neighbor buffer (sent without credit)", side_name(s)));
        else
          nb_fill[s]++;
        if (model != null) begin
          if (model.capture[tx_tag[s]]) begin
            captured[s].push_back({1'b1, tx_tag[s], tx_data[s]});
          end else begin
            source = model.take(s, tx_tag[s], tx_data[s], head);
            checks++;
            if (source < 0) begin
              fail($sformatf("unexpected flit on %s: tag %0d data %08h", side_name(s), tx_tag[s], tx_data[s]));
              for (int q = 0; q < 10; q++)
                if (model.pending_from(s, q) > 0) begin
                  head = model.head_from(s, q);
                  $display("  expected from port %0d: tag %0d data %08h (%0d queued)", q, head.tag, head.data,
                           model.pending_from(s, q));
                end
            end
          end
        end
      end

      // drain and credit return
      tx_credit[s] <= 1'b0;
      // every free entry is owed once both sides are up, whichever came up last
      link_up = nb_seen_alive[s] && nb_alive[s] && !nb_in_reset[s];
      if (nb_fill[s] > 0 && !drain_hold[s] && $urandom_range(99) >= drain_idle_pct[s]) begin
        nb_fill[s]--;
        if (link_up)
          nb_owed[s]++;
      end
      if (link_up && !nb_link_up[s])
        nb_owed[s] = 5 - nb_fill[s];
      if (!link_up)
        nb_owed[s] = 0;
      nb_link_up[s] = link_up;
      if (nb_owed[s] > 0 && nb_alive[s]) begin
        tx_credit[s] <= 1'b1;
        nb_owed[s]--;
      end

      // send
      rx_valid[s] <= 1'b0;
      rx_tag[s] <= 5'($urandom);
      rx_data[s] <= $urandom;
      if (nb_alive[s] && send_q[s].size() > 0 && nb_credit[s] > 0
          && $urandom_range(99) >= send_idle_pct[s]) begin
        item = send_q[s].pop_front();
        rx_valid[s] <= 1'b1;
        rx_tag[s] <= item.tag;
        rx_data[s] <= item.data;
        nb_credit[s]--;
        sent_count[s]++;
        last_send_edge[s] = edges;
        if (s == record_side)
          sent_edges.push_back(edges);
        last_activity = edges;
        if (model != null)
          model.inject(s, item.tag, item.data);
      end
    end
  end

  // LINK TRACE (+debug_links)
  bit debug_links = 0;
  initial debug_links = $test$plusargs("debug_links");

  always @(posedge clk)
    if (debug_links)
      for (int s = 0; s < 4; s++)
        if (rx_valid[s] || rx_credit[s] || tx_valid[s] || tx_credit[s])
          $display("edge %0d %s: in %b %02d %08h credit out %b, out %b %02d %08h credit in %b, alive %b/%b, credits %0d",
                   edges, side_name(s), rx_valid[s], rx_tag[s], rx_data[s], rx_credit[s], tx_valid[s], tx_tag[s],
                   tx_data[s], tx_credit[s], rx_alive[s], tx_alive[s], nb_credit[s]);

  // RESET RELEASE MONITOR
  longint e0 = -1;
  longint alive_rise[4];
  longint alive_fall[4];
  bit alive_was[4] = '{0, 0, 0, 0};
  int alive_falls[4] = '{0, 0, 0, 0};
  int alive_rises[4] = '{0, 0, 0, 0};
  longint alive_back[4];           // edge of the latest rise
  longint rst_low_edges = 0;       // clk edges that sampled rst_n low
  bit rst_seen = 0;

  always @(posedge clk) begin
    if (rst_n && !rst_seen)
      e0 = edges;
    rst_seen = rst_n;
    if (rst_n === 1'b0)
      rst_low_edges++;
    for (int s = 0; s < 4; s++) begin
      if (tx_alive[s] === 1'b1 && alive_rise[s] < 0)
        alive_rise[s] = edges;
      if (tx_alive[s] !== 1'b1 && alive_was[s]) begin
        alive_fall[s] = edges;
        alive_falls[s]++;
      end
      if (tx_alive[s] === 1'b1 && !alive_was[s]) begin
        alive_rises[s]++;
        alive_back[s] = edges;
      end
      if (debug_links && (tx_alive[s] === 1'b1) != alive_was[s])
        $display("edge %0d %s: alive %b", edges, side_name(s), tx_alive[s]);
      alive_was[s] = tx_alive[s] === 1'b1;
    end
  end

  // RING MASTER
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OK = 0;
  localparam int NOT_READY = 1;
  localparam int NO_REGISTER = 2;

  class ring_req;
    int op;
    int stop;
    int address;
    logic [31:0] data;
    int hop;
    logic [2:0] spare;
    bit done;
    int status;
    int resp_op;
    int resp_hop;
    logic [2:0] resp_spare;
    logic [31:0] rdata;
    longint done_edge;
    bit timed;                     // keep the ring edge that sends the header
    longint header_flit;
    longint header_edge;
    longint response_edge;         // ring edge at which the response header was seen
  endclass

  logic [17:0] ring_tx_q[$];
  ring_req ring_pending[$];
  bit ring_lossy = 0;
  bit ring_monitor_on = 0;
  bit ring_quiet_check = 0;
  logic [15:0] ring_rx_flits[4];
  int ring_rx_len = 0;
  longint ring_last_flit_edge = 0;
  int ring_local_out = 0;          // packets leaving with the local bit set
  longint ring_flits_sent = 0;
  longint ring_rx_header_edge = 0;
  ring_req ring_timed[$];
  bit ring_cycle_log = 0;
  longint ring_cycle_of[longint];  // clk cycle number (CYCLE) at each posedge of ring_clk

  function automatic void ring_packet(logic [15:0] flits[4]);
    ring_req r;
    int index;
    int op;
    op = int'(flits[0][15:14]);
    if (flits[0][8])
      ring_local_out++;
    index = -1;
    for (int i = 0; i < ring_pending.size(); i++) begin
      r = ring_pending[i];
      if (int'(flits[1][15:12]) == r.stop && int'(flits[1][11:0]) == r.address
          && (r.op == OP_READ || {flits[2], flits[3]} == r.data)) begin
        index = i;
        break;
      end
      if (!ring_lossy)
        break;
    end
    if (index < 0) begin
      fail($sformatf("ring packet %04h %04h %04h %04h matches no request", flits[0], flits[1], flits[2], flits[3]));
      return;
    end
    for (int i = 0; i < index; i++) begin
      r = ring_pending.pop_front();
      r.done = 1;
      r.status = -1;
    end
    r = ring_pending.pop_front();
    r.resp_op = op;
    r.status = int'(flits[0][13:12]);
    r.resp_hop = int'(flits[0][7:0]);
    r.resp_spare = flits[0][11:9];
    r.rdata = {flits[2], flits[3]};
    r.done_edge = edges;
    r.response_edge = ring_rx_header_edge;
    r.done = 1;
    checks++;
    if (r.hop == 0 && op != r.op + 2)
      fail($sformatf("ring response opcode %0d to request opcode %0d", op, r.op));
    if (r.hop != 0 && (op != r.op || r.resp_hop != r.hop - 1))
      fail($sformatf("ring request with hop %0d left as opcode %0d hop %0d", r.hop, op, r.resp_hop));
  endfunction

  always @(posedge ring_clk) begin
    logic [17:0] flit;
    if (ring_cycle_log)
      ring_cycle_of[ring_edges] = edges - e0 - 5;
    if (ring_tx_q.size() > 0) begin
      if (ring_timed.size() > 0 && ring_timed[0].header_flit == ring_flits_sent) begin
        ring_timed[0].header_edge = ring_edges;
        void'(ring_timed.pop_front());
      end
      ring_flits_sent++;
      flit = ring_tx_q.pop_front();
      if (ring_tx_q.size() == 0)
        ring_last_flit_edge = ring_edges;
      ring_in_valid <= flit[17];
      ring_in_first <= flit[16];
      ring_in_data <= flit[15:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      ring_in_data <= 16'($urandom);
    end

    if (ring_quiet_check && ring_out_valid === 1'b1)
      fail("ring_out_valid while the ring is in reset");
    if (ring_monitor_on && ring_out_valid === 1'b1) begin
      if (ring_out_first) begin
        if (ring_rx_len != 0 && !ring_lossy)
          fail($sformatf("ring packet cut after %0d flits", ring_rx_len));
        ring_rx_len = 0;
        ring_rx_header_edge = ring_edges;
      end else if (ring_rx_len == 0) begin
        // a stop passes nothing after its own reset until a header arrives
        fail("ring flit without a header");
      end
      if (ring_out_first || ring_rx_len != 0) begin
        ring_rx_flits[ring_rx_len] = ring_out_data;
        ring_rx_len++;
        if (ring_rx_len == 4) begin
          ring_packet(ring_rx_flits);
          ring_rx_len = 0;
        end
      end
    end
  end

  // BENCH TASKS
  // Held in a class so that Verilator compiles each task once rather than inlining it at every call.
  ring_req posted[$];
  int nb_release_offset[4];
  int pe_side[6] = '{0, 1, 2, 3, 0, 1};
  int out_side[6] = '{2, 3, 0, 1, 2, 3};

  class bench;

    task automatic ring_send(ring_req r);
      r.done = 0;
      if (r.timed) begin
        r.header_flit = ring_flits_sent + ring_tx_q.size();
        ring_timed.push_back(r);
      end
      ring_pending.push_back(r);
      ring_tx_q.push_back({2'b11, 2'(r.op), 2'b00, r.spare, 1'b0, 8'(r.hop)});
      ring_tx_q.push_back({2'b10, 4'(r.stop), 12'(r.address)});
      ring_tx_q.push_back({2'b10, r.data[31:16]});
      ring_tx_q.push_back({2'b10, r.data[15:0]});
    endtask

    function automatic ring_req make_req(int op, int stop, int address, logic [31:0] data);
      ring_req r;
      r = new();
      r.op = op;
      r.stop = stop;
      r.address = address;
      r.data = data;
      r.hop = 0;
      r.spare = '0;
      r.timed = 0;
      return r;
    endfunction

    task automatic ring_wait(ring_req r);
      int count;
      count = 0;
      while (!r.done && count < 600) begin
        @(posedge ring_clk);
        count++;
      end
      if (!r.done) begin
        fail($sformatf("no ring response to stop %0d address %03h", r.stop, r.address));
        r.status = -1;
        r.done = 1;
        ring_pending.delete();
      end
    endtask

    task automatic ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Accesses that meet NOT_READY are repeated, since clk_ready follows the clk reset.
    task automatic reg_access(int op, int stop, int address, logic [31:0] data, output int status,
                              output logic [31:0] rdata, input bit retry = 1);
      ring_req r;
      for (int attempt = 0; attempt < 40; attempt++) begin
        r = make_req(op, stop, address, data);
        ring_send(r);
        ring_wait(r);
        if (r.status != NOT_READY || !retry)
          break;
        ring_cycles(4);
      end
      status = r.status;
      rdata = r.rdata;
    endtask

    task automatic reg_write(int stop, int address, logic [31:0] data);
      int status;
      logic [31:0] rdata;
      reg_access(OP_WRITE, stop, address, data, status, rdata);
      check(status == OK, $sformatf("write to stop %0d address %03h answered status %0d", stop, address, status));
      if (status == OK)
        model.reg_write(stop, address, data);
    endtask

    task automatic reg_read(int stop, int address, output logic [31:0] data);
      int status;
      reg_access(OP_READ, stop, address, '0, status, data);
      check(status == OK, $sformatf("read of stop %0d address %03h answered status %0d", stop, address, status));
    endtask

    task automatic post_write(int stop, int address, logic [31:0] data);
      ring_req r;
      r = make_req(OP_WRITE, stop, address, data);
      ring_send(r);
      posted.push_back(r);
      model.reg_write(stop, address, data);
    endtask

    // Wait for every posted write and give the last one time to reach clk logic.
    task automatic flush_writes();
      ring_req r;
      int status;
      logic [31:0] rdata;
      while (posted.size() > 0) begin
        r = posted.pop_front();
        ring_wait(r);
        if (r.status == NOT_READY) begin
          reg_access(OP_WRITE, r.stop, r.address, r.data, status, rdata);
          r.status = status;
        end
        check(r.status == OK, $sformatf("posted write to stop %0d address %03h answered status %0d",
                                        r.stop, r.address, r.status));
      end
      ring_cycles(10);
    endtask

    // RESETS

    task automatic neighbor_down(int s);
      @(negedge clk);
      nb_alive[s] = 0;
      repeat (8) @(negedge clk);
      nb_in_reset[s] = 1;
      nb_fill[s] = 0;
      nb_owed[s] = 0;
      nb_credit[s] = 0;
    endtask

    task automatic neighbor_up(int s);
      @(negedge clk);
      nb_in_reset[s] = 0;
      nb_alive[s] = 1;
    endtask

    task automatic wait_clk_ready();
      int status;
      logic [31:0] rdata;
      reg_access(OP_READ, 1, 'h085, '0, status, rdata);
      check(status == OK, "ring never answered OK after reset");
    endtask

    // Full reset of both domains, with the neighbors released at their offsets from the cluster.
    task automatic cluster_reset();
      for (int s = 0; s < 4; s++)
        fork
          automatic int side = s;
          neighbor_down(side);
        join_none
      @(negedge clk);
      rst_n_set = 0;
      @(negedge ring_clk);
      ring_rst_n_set = 0;
      repeat (24) @(negedge ring_clk);
      ring_rst_n_set = 1;
      ring_tx_q.delete();
      ring_pending.delete();
      ring_rx_len = 0;
      repeat (3) @(negedge ring_clk);
      release_clk_reset();
    endtask

    // Release rst_n. Neighbor s raises its alive bit nb_release_offset[s] cycles after the cluster does.
    task automatic release_clk_reset();
      int first;
      first = 0;
      for (int s = 0; s < 4; s++)
        if (nb_in_reset[s] && 6 + nb_release_offset[s] < first)
          first = 6 + nb_release_offset[s];
      @(negedge clk);
      for (int j = first; j <= 70; j++) begin
        if (j == 0) begin
          e0 = -1;
          for (int s = 0; s < 4; s++)
            alive_rise[s] = -1;
          rst_n_set = 1;
          model.reset();
          monitors_on = 1;
        end
        for (int s = 0; s < 4; s++)
          if (nb_in_reset[s] && 6 + nb_release_offset[s] == j) begin
            nb_in_reset[s] = 0;
            nb_alive[s] = 1;
          end
        @(negedge clk);
      end
      for (int s = 0; s < 4; s++)
        check(alive_rise[s] == e0 + 7, $sformatf("mesh %s alive first seen at edge %0d, expected e0 + 7 = %0d",
                                                  side_name(s), alive_rise[s], e0 + 7));
      wait_clk_ready();
    endtask

    // CONFIGURATION

    function automatic logic [31:0] desc_ctrl(int kind, int out_tag);
      return {19'd0, 5'(out_tag), 6'd0, 2'(kind)};
    endfunction

    function automatic logic [31:0] desc_base(int act_base, int acc_base);
      return {5'd0, 11'(acc_base), 5'd0, 11'(act_base)};
    endfunction

    task automatic set_desc(int pe, int d, int kind, int out_tag, int act_base, int acc_base, int cols);
      post_write(pe + 1, 'h040 + 4 * d, desc_ctrl(kind, out_tag));
      post_write(pe + 1, 'h041 + 4 * d, desc_base(act_base, acc_base));
      post_write(pe + 1, 'h042 + 4 * d, 32'(cols));
    endtask

    // Tags k, 6 + k and 12 + k reach PE k only (store, send, FMAC), 24 + k carries its sends.
    task automatic setup_base();
      for (int k = 0; k < 6; k++) begin
        post_write(0, k, 32'(1) << (4 + k));
        post_write(0, 6 + k, 32'(1) << (4 + k));
        post_write(0, 12 + k, 32'(1) << (4 + k));
        post_write(0, 24 + k, 32'(1) << out_side[k]);
        post_write(k + 1, k, 32'h8 | 6);
        post_write(k + 1, 6 + k, 32'h8 | 7);
        post_write(k + 1, 12 + k, 32'h8 | 0);
        post_write(k + 1, 'h040 + 4 * 6, desc_ctrl(KIND_STORE, 0));
        post_write(k + 1, 'h040 + 4 * 7, desc_ctrl(KIND_SEND, 24 + k));
      end
      flush_writes();
    endtask

    task automatic set_store_base(int pe, int base);
      post_write(pe + 1, 'h041 + 4 * 6, desc_base(base, 0));
    endtask

    // FABRIC TRAFFIC
    task automatic send_flit(int side, int tag, logic [31:0] data);
      send_q[side].push_back({1'b1, 5'(tag), data});
    endtask

    task automatic store_word(int pe, logic [63:0] word);
      send_flit(pe_side[pe], pe, word[31:0]);
      send_flit(pe_side[pe], pe, word[63:32]);
    endtask

    task automatic readback(int pe, int start, int count);
      send_flit(pe_side[pe], 6 + pe, {5'd0, 11'(count - 1), 5'd0, 11'(start)});
    endtask

    // rst_n alone, held until the clk domain is surely in reset
    task automatic clk_reset();
      @(negedge clk);
      rst_n_set = 0;
      repeat (400) @(negedge clk);
      release_clk_reset();
    endtask

    function automatic int expected_total();
      int total;
      total = model.held_count();
      for (int s = 0; s < 4; s++)
        total += model.pending(s);
      return total;
    endfunction

    task automatic wait_idle(int limit = 20000);
      int count;
      bit busy;
      count = 0;
      busy = 1;
      while (busy && count < limit) begin
        @(posedge clk);
        count++;
        busy = 0;
        for (int s = 0; s < 4; s++)
          if (send_q[s].size() > 0 || nb_fill[s] > 0)
            busy = 1;
        if (expected_total() > 0 || edges - last_activity < 48)
          busy = 1;
      end
      if (busy) begin
        for (int s = 0; s < 4; s++)
          $display("  side %s: %0d to send, %0d expected, %0d credits, %0d buffered", side_name(s),
                   send_q[s].size(), model.pending(s), nb_credit[s], nb_fill[s]);
        fail("fabric did not drain");
        for (int s = 0; s < 4; s++)
          send_q[s].delete();
        model.clear_expected();
      end
      for (int k = 0; k < 6; k++)
        if (model.pe[k].unknown_reads > 0) begin
          fail($sformatf("bench read PE %0d word %03h that it never wrote", k, model.pe[k].unknown_address));
          model.pe[k].unknown_reads = 0;
        end
    endtask

    // Counters are copies refreshed every 16 ring cycles.
    task automatic settle();
      repeat (64) @(posedge clk);
      ring_cycles(40);
    endtask

    task automatic check_link_credits();
      for (int s = 0; s < 4; s++) begin
        check(nb_credit[s] == 5 || !nb_alive[s], $sformatf("neighbor %s holds %0d credits when idle", side_name(s), nb_credit[s]));
        check(nb_fill[s] == 0 && nb_owed[s] == 0, $sformatf("neighbor %s buffer not empty when idle", side_name(s)));
      end
    endtask

    task automatic check_pe_counters(int pe);
      logic [31:0] value;
      reg_read(pe + 1, 'h080, value);
      check(value == model.pe[pe].drop_count, $sformatf("PE %0d DROP_COUNT %0d, expected %0d", pe, value, model.pe[pe].drop_count));
      reg_read(pe + 1, 'h082, value);
      check(value == 32'(model.pe[pe].mul_count), $sformatf("PE %0d MUL_COUNT %0d, expected %0d", pe, value, model.pe[pe].mul_count));
    endtask

    // DATA
    function automatic logic [15:0] random_bf16(int low_exp = 118, int high_exp = 134);
      return {1'($urandom), 8'($urandom_range(high_exp, low_exp)), 7'($urandom)};
    endfunction

    function automatic logic [31:0] random_fp32(int low_exp = 118, int high_exp = 134);
      return {1'($urandom), 8'($urandom_range(high_exp, low_exp)), 23'($urandom)};
    endfunction

    function automatic logic [63:0] random_act();
      return {random_bf16(), random_bf16(), random_bf16(), random_bf16()};
    endfunction

    function automatic logic [63:0] random_acc();
      return {random_fp32(), random_fp32()};
    endfunction

    task automatic load_region(int pe, int base, int count, int kind);
      logic [63:0] word;
      for (int a = 0; a < count; a++) begin
        case (kind)
          0: word = random_act();
          1: word = random_acc();
          2: word = '0;
          default: word = {$urandom, $urandom};
        endcase
        store_word(pe, word);
      end
    endtask

    // Read MUL_COUNT, FIRST_MUL and LAST_MUL and give the rate of one PE.
    task automatic pe_rate(int pe, output real rate, output longint count);
      logic [31:0] mul_count;
      logic [31:0] first_mul;
      logic [31:0] last_mul;
      reg_read(pe + 1, 'h082, mul_count);
      reg_read(pe + 1, 'h083, first_mul);
      reg_read(pe + 1, 'h084, last_mul);
      count = mul_count;
      check(mul_count == 32'(model.pe[pe].mul_count),
            $sformatf("PE %0d MUL_COUNT %0d, expected %0d", pe, mul_count, model.pe[pe].mul_count));
      if (mul_count == 0 || last_mul < first_mul)
        rate = 0.0;
      else
        rate = real'(mul_count) / real'(last_mul - first_mul + 1);
    endtask

    task automatic clear_mul_counts();
      for (int k = 0; k < 6; k++)
        post_write(k + 1, 'h082, '0);
      flush_writes();
    endtask

    // TESTS

    // Conflict-free FMAC on all six PEs. A weight whose pair holds the activation bank of its row is zero.
    task automatic test_workload();
      localparam int COLS = 64;
      localparam int ROWS = 40;
      localparam int ACT = 'h380;
      localparam int ACC = 'h400;
      real rate;
      real total;
      longint count;
      logic [15:0] weight[2];
      int index;

      setup_base();
      for (int k = 0; k < 6; k++) begin
        set_store_base(k, ACT);
        set_desc(k, 0, KIND_FMAC, 0, ACT, ACC, COLS);
        post_write(k + 1, 18 + k / 3, 32'h8 | 0);
      end
      post_write(0, 18, 32'h070);
      post_write(0, 19, 32'h380);
      post_write(0, 30, 32'h002);
      post_write(0, 31, 32'h008);
      flush_writes();

      // activations from ACT, accumulators from ACC, in one store stream per PE
      for (int k = 0; k < 6; k++) begin
        for (int r = 0; r < ROWS; r++)
          store_word(k, random_act());
        for (int a = ACT + ROWS; a < ACC; a++)
          store_word(k, '0);
        for (int a = 0; a < 2 * COLS; a++)
          store_word(k, random_acc());
      end
      wait_idle();
      clear_mul_counts();

      // N multicasts weights to PE 0 to 2 and S to PE 3 to 5, while E and W pass traffic across
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLS; c += 2)
          for (int group = 0; group < 2; group++) begin
            for (int j = 0; j < 2; j++) begin
              index = c + j;
              if ((index & 3) == (((ACT + r) & 7) >> 1))
                weight[j] = 16'h0000;
              else
                weight[j] = random_bf16(120, 130);
            end
            send_flit(group == 0 ? 0 : 2, 18 + group, {weight[1], weight[0]});
          end
      for (int i = 0; i < 800; i++) begin
        send_flit(3, 30, $urandom);
        send_flit(1, 31, $urandom);
      end
      send_idle_pct[1] = 40;
      send_idle_pct[3] = 40;
      // power window from the first weight flit to an idle fabric
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      wait_idle();
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      send_idle_pct[1] = 0;
      send_idle_pct[3] = 0;
      settle();

      total = 0.0;
      for (int k = 0; k < 6; k++) begin
        pe_rate(k, rate, count);
        $display("PE %0d: %0d weights, %0.3f weights per cycle", k, count, rate);
        total += rate;
      end
      $display("FIGURE weights_per_cycle %0.3f", total);
      check(total >= 5.7, $sformatf("%0.3f weights per cycle, below 5.7", total));

      for (int k = 0; k < 6; k++)
        readback(k, ACC, 2 * COLS);
      wait_idle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();
    endtask

    // One flit with an idle fabric. Returns the pin-to-multiply latency of its later weight.
    task automatic latency_probe(int pe, int side, int tag, logic [31:0] payload, int expected, output int latency);
      logic [31:0] last_mul;
      logic [31:0] mul_count;
      send_flit(side, tag, payload);
      wait_idle();
      settle();
      reg_read(pe + 1, 'h084, last_mul);
      reg_read(pe + 1, 'h082, mul_count);
      check(mul_count == 32'(model.pe[pe].mul_count), $sformatf("PE %0d MUL_COUNT %0d, expected %0d", pe, mul_count, model.pe[pe].mul_count));
      latency = int'(longint'(last_mul) - last_send_edge[side] + e0 + 6);
      $display("PE %0d from %s, payload %08h: multiply stage in cycle %0d", pe, side_name(side), payload, latency);
      check(latency == expected, $sformatf("latency %0d cycles, expected %0d", latency, expected));
    endtask

    task automatic test_latency();
      int latency;
      int worst;
      logic [31:0] value;
      logic [31:0] first_mul;
      longint now;

      setup_base();
      for (int k = 0; k < 6; k++) begin
        set_store_base(k, 'h000);
        // pairs in banks 0 to 3, activations in banks 4 to 7: no bank meets another
        set_desc(k, 0, KIND_FMAC, 0, 'h004, 'h010, 2);
      end
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h000, 'h020, 1);
      wait_idle();

      // a mesh flit is in the input register in cycle 1, the output register in cycle 2 and at the neighbor in cycle 3
      post_write(0, 30, 32'h002);
      flush_writes();
      for (int source = 0; source < 4; source++) begin
        if (source == 1)
          continue;
        tag_count[30] = 0;
        send_flit(source, 30, 32'h3000 + source);
        wait_idle();
        check(tag_count[30] == 1 && tag_first_edge[30] - last_send_edge[source] == 3,
              $sformatf("flit from %s seen on E %0d cycles after it was sent", side_name(source),
                        tag_first_edge[30] - last_send_edge[source]));
      end

      // CYCLE against the edge count
      settle();
      now = edges;
      reg_read(1, 'h085, value);
      check(longint'(value) <= edges - e0 - 5 && longint'(value) + 400 >= now - e0 - 5,
            $sformatf("CYCLE %0d outside [%0d, %0d]", value, now - e0 - 5 - 400, edges - e0 - 5));

      worst = 0;
      latency_probe(0, pe_side[0], 12, {random_bf16(), random_bf16()}, 9, latency);
      worst = latency > worst ? latency : worst;
      latency_probe(0, pe_side[0], 12, {16'h0000, random_bf16()}, 8, latency);
      latency_probe(0, pe_side[0], 12, {random_bf16(), 16'h8000}, 8, latency);
      latency_probe(3, pe_side[3], 15, {random_bf16(), random_bf16()}, 9, latency);
      worst = latency > worst ? latency : worst;
      latency_probe(5, pe_side[5], 17, {random_bf16(), random_bf16()}, 9, latency);
      worst = latency > worst ? latency : worst;
      $display("FIGURE ingress_latency_cycles %0d", worst);

      // FIRST_MUL restarts after a MUL_COUNT write
      reg_write(3, 'h082, '0);
      ring_cycles(10);
      send_flit(pe_side[2], 14, {16'h0000, random_bf16()});
      wait_idle();
      settle();
      reg_read(3, 'h083, first_mul);
      reg_read(3, 'h084, value);
      check(first_mul == value, $sformatf("FIRST_MUL %0d and LAST_MUL %0d after one weight", first_mul, value));
      check(longint'(first_mul) == last_send_edge[pe_side[2]] - e0 - 6 + 8,
            $sformatf("FIRST_MUL %0d, expected %0d", first_mul, last_send_edge[pe_side[2]] - e0 - 6 + 8));
      reg_read(3, 'h082, value);
      check(value == 1, $sformatf("MUL_COUNT %0d after clear and one weight", value));
      for (int k = 0; k < 6; k++)
        readback(k, 'h010, 16);
      wait_idle();

      mul_count_clear_in_stream();
    endtask

    // MUL_COUNT is cleared while PE 0 multiplies a weight in every cycle, each 8 cycles after its
    // flit (one weight a flit, pairs in banks 0, 1, 4 and 5, activations in banks 2 and 3). A weight
    // in the cycle of the clear counts after it, so MUL_COUNT and FIRST_MUL name the same weight.
    task automatic mul_count_clear_in_stream();
      int stream;
      int first;
      logic [31:0] count;
      logic [31:0] first_mul;
      logic [31:0] last_mul;
      longint expected;

      stream = 128;
      post_write(1, 18, 32'h8 | 1);
      post_write(0, 18, 32'h010);
      set_store_base(0, 'h100);
      flush_writes();
      load_region(0, 'h100, 'h100, 1);
      wait_idle();
      for (int trial = 0; trial < 4; trial++) begin
        set_desc(0, 1, KIND_FMAC, 0, 'h00A, 'h100, 128);
        flush_writes();
        sent_edges.delete();
        record_side = pe_side[0];
        for (int i = 0; i < stream; i++)
          send_flit(pe_side[0], 18, {16'h0000, random_bf16()});
        repeat (7 * trial) @(negedge clk);
        post_write(1, 'h082, '0);
        flush_writes();
        wait_idle();
        record_side = -1;
        settle();
        reg_read(1, 'h082, count);
        reg_read(1, 'h083, first_mul);
        reg_read(1, 'h084, last_mul);
        $display("MUL_COUNT cleared inside a stream: %0d of %0d weights counted", count, stream);
        check(sent_edges.size() == stream, $sformatf("%0d of %0d stream flits sent", sent_edges.size(), stream));
        check(count > 0 && count < 32'(stream), $sformatf("MUL_COUNT %0d after a clear inside a stream of %0d weights", count, stream));
        if (sent_edges.size() == stream && count > 0 && count <= 32'(stream)) begin
          first = stream - int'(count);
          expected = sent_edges[first] - e0 + 2;
          check(longint'(first_mul) == expected, $sformatf("FIRST_MUL %0d with MUL_COUNT %0d, expected %0d", first_mul, count, expected));
          expected = sent_edges[stream - 1] - e0 + 2;
          check(longint'(last_mul) == expected, $sformatf("LAST_MUL %0d, expected %0d", last_mul, expected));
        end
        // the model cannot tell where the clear fell
        model.pe[0].mul_count = count;
      end
      readback(0, 'h100, 'h100);
      wait_idle();
      settle();
      check_pe_counters(0);
    endtask

    // March C- in mbist mode, clean and with one stuck-at fault.
    // A second start while busy must be ignored, so done still comes within one run of the first.
    task automatic mbist_run(output logic [31:0] cycles);
      logic [31:0] status;
      int polls;
      longint start_edge;
      bit busy_seen;
      @(negedge clk);
      mbist_mode_set = 1;
      repeat (20) @(negedge clk);
      reg_write(0, 'h020, 1);
      start_edge = edges;
      polls = 0;
      status = '0;
      busy_seen = 0;
      while (!status[1] && polls < 100) begin
        ring_cycles(12);
        reg_read(0, 'h021, status);
        if (status[1:0] == 2'b01)
          busy_seen = 1;
        if (polls == 4)
          reg_write(0, 'h020, 1);
        polls++;
      end
      check(busy_seen, "MBIST_STATUS never showed busy during the run");
      check(edges - start_edge < 2700 + 700, $sformatf("MBIST done seen %0d cycles after the start", edges - start_edge));
      check(status[1] == 1'b1 && status[0] == 1'b0, $sformatf("MBIST_STATUS %03b, expected done", status[2:0]));
      settle();
      reg_read(0, 'h022, cycles);
      @(negedge clk);
      mbist_mode_set = 0;
      repeat (20) @(negedge clk);
      for (int k = 0; k < 6; k++)
        model.pe[k].mbist_clear();
    endtask

    task automatic test_mbist();
      logic [31:0] cycles;
      logic [31:0] value;
      logic [31:0] status;
      string target;
      int bank;
      int target_pe;
      int hits;

      // start is ignored outside mbist mode
      reg_write(0, 'h020, 1);
      settle();
      reg_read(0, 'h021, status);
      check(status[2:0] == 0, $sformatf("MBIST_STATUS %03b after a start in func mode", status[2:0]));

      mbist_run(cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      check(cycles > 2560 && cycles < 2700, $sformatf("MBIST_CYCLES %0d outside 2561 to 2699", cycles));
      reg_read(0, 'h021, status);
      check(status[2] == 1'b0, "MBIST_STATUS reports a failure on clean banks");
      for (int k = 0; k < 6; k++) begin
        reg_read(0, 'h028 + k, value);
        check(value[7:0] == 0, $sformatf("MBIST_RESULT[%0d] %02h on clean banks", k, value[7:0]));
        reg_read(k + 1, 'h081, value);
        check(value[7:0] == 0, $sformatf("PE %0d BIST_FAIL %02h on clean banks", k, value[7:0]));
      end
      check(sram_fault_pkg::macro_paths.size() == 48, $sformatf("%0d macros registered, expected 48",
                                                                 sram_fault_pkg::macro_paths.size()));

      // banks read zeros after the run
      setup_base();
      for (int k = 0; k < 6; k++)
        readback(k, 0, 2048);
      wait_idle(60000);

      // stuck-at-1 on one macro of PE 4, row 3, bit 37
      target_pe = 4;
      target = "";
      hits = 0;
      foreach (sram_fault_pkg::macro_paths[i]) begin
        string path;
        path = sram_fault_pkg::macro_paths[i];
        // the PE instance is named u_pe_4, or g_pe[4] around a generate
        for (int j = 0; j + 6 <= path.len(); j++)
          if (path.substr(j, j + 5) == "u_pe_4" || (j + 7 <= path.len() && path.substr(j, j + 6) == "g_pe[4]")) begin
            hits++;
            if (hits == 6)
              target = path;
          end
      end
      check(hits == 8, $sformatf("%0d macros found under u_pe_4, expected 8 (first path %s)", hits, sram_fault_pkg::macro_paths[0]));
      $display("fault on %s", target);
      sram_fault_pkg::fault_path = target;
      sram_fault_pkg::fault_row = 3;
      sram_fault_pkg::fault_bit = 37;
      sram_fault_pkg::fault_value = 1;
      sram_fault_pkg::fault_enable = 1;

      // find its bank through the fabric: row 3 holds words 24 to 31
      bank = -1;
      model.capture[24 + target_pe] = 1;
      readback(target_pe, 24, 8);
      wait_idle();
      for (int i = 0; i < captured[out_side[target_pe]].size(); i++)
        if (captured[out_side[target_pe]][i].data != 0) begin
          check(bank < 0 && i % 2 == 1 && captured[out_side[target_pe]][i].data == 32'h20,
                $sformatf("fault seen as flit %0d data %08h", i, captured[out_side[target_pe]][i].data));
          bank = i / 2;
        end
      captured[out_side[target_pe]].delete();
      model.capture[24 + target_pe] = 0;
      check(bank >= 0, "stuck-at fault not visible through the fabric");
      $display("faulty macro is bank %0d of PE %0d", bank, target_pe);

      mbist_run(cycles);
      reg_read(0, 'h021, status);
      check(status[2] == 1'b1, "MBIST_STATUS does not report the fault");
      for (int k = 0; k < 6; k++) begin
        reg_read(0, 'h028 + k, value);
        check(value[7:0] == (k == target_pe ? 8'(1 << bank) : 8'h00),
              $sformatf("MBIST_RESULT[%0d] %02h with the fault on PE %0d bank %0d", k, value[7:0], target_pe, bank));
        reg_read(k + 1, 'h081, value);
        check(value[7:0] == (k == target_pe ? 8'(1 << bank) : 8'h00),
              $sformatf("PE %0d BIST_FAIL %02h with the fault on PE %0d bank %0d", k, value[7:0], target_pe, bank));
      end
      sram_fault_pkg::fault_enable = 0;

      // a clk reset clears the results and the flags
      clk_reset();
      reg_read(0, 'h021, status);
      check(status[2:0] == 0, $sformatf("MBIST_STATUS %03b after rst_n", status[2:0]));
      reg_read(0, 'h022, value);
      check(value == 0, $sformatf("MBIST_CYCLES %0d after rst_n", value));
      reg_read(0, 'h028 + target_pe, value);
      check(value[7:0] == 0, $sformatf("MBIST_RESULT[%0d] %02h after rst_n", target_pe, value[7:0]));
      reg_read(target_pe + 1, 'h081, value);
      check(value[7:0] == 0, $sformatf("PE %0d BIST_FAIL %02h after rst_n", target_pe, value[7:0]));

      // a fault on PE 0, whose flags must hold in func mode until the next run clears them
      target_pe = 0;
      target = "";
      hits = 0;
      foreach (sram_fault_pkg::macro_paths[i]) begin
        string path;
        path = sram_fault_pkg::macro_paths[i];
        for (int j = 0; j + 6 <= path.len(); j++)
          if (path.substr(j, j + 5) == "u_pe_0" || (j + 7 <= path.len() && path.substr(j, j + 6) == "g_pe[0]")) begin
            hits++;
            if (hits == 3)
              target = path;
          end
      end
      check(hits == 8, $sformatf("%0d macros found under u_pe_0, expected 8", hits));
      sram_fault_pkg::fault_path = target;
      sram_fault_pkg::fault_row = 5;
      sram_fault_pkg::fault_bit = 11;
      sram_fault_pkg::fault_value = 1;
      sram_fault_pkg::fault_enable = 1;
      setup_base();
      bank = -1;
      model.capture[24 + target_pe] = 1;
      readback(target_pe, 40, 8);
      wait_idle();
      for (int i = 0; i < captured[out_side[target_pe]].size(); i++)
        if (captured[out_side[target_pe]][i].data != 0) begin
          check(bank < 0 && i % 2 == 0 && captured[out_side[target_pe]][i].data == 32'h800,
                $sformatf("fault seen as flit %0d data %08h", i, captured[out_side[target_pe]][i].data));
          bank = i / 2;
        end
      captured[out_side[target_pe]].delete();
      model.capture[24 + target_pe] = 0;
      check(bank >= 0, "stuck-at fault on PE 0 not visible through the fabric");
      $display("faulty macro is bank %0d of PE %0d", bank, target_pe);
      mbist_run(cycles);
      repeat (400) @(posedge clk);
      ring_cycles(40);
      reg_read(0, 'h021, status);
      check(status[2:0] == 3'b110, $sformatf("MBIST_STATUS %03b with the fault on PE 0", status[2:0]));
      for (int k = 0; k < 6; k++) begin
        reg_read(0, 'h028 + k, value);
        check(value[7:0] == (k == target_pe ? 8'(1 << bank) : 8'h00),
              $sformatf("MBIST_RESULT[%0d] %02h with the fault on PE %0d bank %0d", k, value[7:0], target_pe, bank));
        reg_read(k + 1, 'h081, value);
        check(value[7:0] == (k == target_pe ? 8'(1 << bank) : 8'h00),
              $sformatf("PE %0d BIST_FAIL %02h with the fault on PE %0d bank %0d", k, value[7:0], target_pe, bank));
      end

      // a clean rerun with the fault back on one word clears the flags of the first
      sram_fault_pkg::fault_enable = 1;
      mbist_run(cycles);
      sram_fault_pkg::fault_enable = 0;
      mbist_run(cycles);
      reg_read(0, 'h021, status);
      check(status[2:0] == 3'b010, $sformatf("MBIST_STATUS %03b after a clean rerun", status[2:0]));
      for (int k = 0; k < 6; k++) begin
        reg_read(0, 'h028 + k, value);
        check(value[7:0] == 0, $sformatf("MBIST_RESULT[%0d] %02h after a clean rerun", k, value[7:0]));
        reg_read(k + 1, 'h081, value);
        check(value[7:0] == 0, $sformatf("PE %0d BIST_FAIL %02h after a clean rerun", k, value[7:0]));
      end
    endtask

    // Flits between two sides, each tagged by its source so that order can be checked.
    task automatic cross_traffic(int count, int tag_base);
      for (int i = 0; i < count; i++)
        for (int s = 0; s < 4; s++)
          send_flit(s, tag_base + s, {8'(s), 24'(i)});
    endtask

    task automatic check_captured_order(int side, int tag, int expected_count, bit exact);
      int seen;
      int last;
      seen = 0;
      last = -1;
      foreach (captured[side][i]) begin
        if (captured[side][i].tag == 5'(tag)) begin
          check(int'(captured[side][i].data[23:0]) > last,
                $sformatf("flit %0d on %s after %0d: out of order or duplicated", captured[side][i].data[23:0], side_name(side), last));
          last = int'(captured[side][i].data[23:0]);
          seen++;
        end
      end
      if (exact)
        check(seen == expected_count, $sformatf("%0d flits of tag %0d on %s, expected %0d", seen, tag, side_name(side), expected_count));
    endtask

    task automatic test_resets();
      ring_req writes[$];
      ring_req r;
      int state;
      longint assert_edge;
      logic [31:0] value;

      // NEIGHBORS 0, 5 AND 40 CYCLES APART
      nb_release_offset[0] = 0;
      nb_release_offset[1] = 5;
      nb_release_offset[2] = 40;
      nb_release_offset[3] = -40;
      cluster_reset();
      setup_base();
      for (int s = 0; s < 4; s++)
        post_write(0, 20 + s, 32'(1) << ((s + 2) % 4));
      flush_writes();
      cross_traffic(100, 20);
      for (int k = 0; k < 6; k++) begin
        set_store_base(k, 'h200);
      end
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h200, 32, 3);
      for (int k = 0; k < 6; k++)
        readback(k, 'h200, 32);
      wait_idle();
      check_link_credits();

      // NEIGHBOR RESET IN MID-TRAFFIC
      cross_traffic(200, 20);
      repeat (60) @(posedge clk);
      neighbor_down(1);
      repeat (30) @(negedge clk);
      neighbor_up(1);
      wait_idle();
      check_link_credits();

      // SENDER RESET WITH OUR BUFFER FULL
      post_write(0, 31, 32'h004);
      flush_writes();
      drain_hold[2] = 1;
      for (int i = 0; i < 30; i++)
        send_flit(3, 31, {8'd3, 24'(i)});
      repeat (100) @(posedge clk);
      neighbor_down(3);
      repeat (20) @(negedge clk);
      neighbor_up(3);
      repeat (60) @(posedge clk);
      check(nb_credit[3] == 0, $sformatf("neighbor W got %0d credits back while our buffer is full", nb_credit[3]));
      check(send_q[3].size() == 20, $sformatf("%0d flits accepted from W with S blocked, expected 10", 30 - send_q[3].size()));
      drain_hold[2] = 0;
      wait_idle();
      check_link_credits();

      // RING_RST_N ALONE AT EACH FLIT PHASE
      set_desc(0, 5, KIND_FMAC, 0, 'h000, 'h000, 2);
      flush_writes();
      for (int s = 0; s < 4; s++)
        send_idle_pct[s] = 90;
      for (int phase = 0; phase < 4; phase++) begin
        // mesh traffic goes on while the ring is in reset
        cross_traffic(150, 20);
        ring_lossy = 1;
        // a data flit taken as a header would write ROUTE[19] or PE 0 TAGMAP[19]
        for (int i = 0; i < 12; i++) begin
          r = make_req(OP_WRITE, 0, 'h01E, 32'h4000_0013);
          ring_send(r);
          r = make_req(OP_WRITE, 1, 'h01E, 32'h4000_1013);
          ring_send(r);
        end
        ring_cycles(30 + phase);
        @(negedge ring_clk);
        ring_rst_n_set = 0;
        repeat (10) @(negedge ring_clk);
        ring_quiet_check = 1;
        repeat (10) @(negedge ring_clk);
        // release where the flit sampled next has the given phase
        while ((7 - ring_tx_q.size() % 4) % 4 != phase)
          @(negedge ring_clk);
        ring_quiet_check = 0;
        ring_rst_n_set = 1;
        ring_cycles(200);
        ring_lossy = 0;
        ring_pending.delete();
        ring_rx_len = 0;
        reg_read(1, 'h080, value);
      end
      for (int s = 0; s < 4; s++)
        send_idle_pct[s] = 0;
      wait_idle();
      model.reg_write(0, 'h01E, 32'h4000_0013);
      model.reg_write(1, 'h01E, 32'h4000_1013);
      // tag 30 goes to N, E and PE 0, where it is dropped, tag 19 nowhere
      send_flit(3, 30, 32'h3030);
      send_flit(3, 19, 32'h1919);
      wait_idle();
      post_write(0, 19, 32'h010);
      flush_writes();
      send_flit(3, 19, 32'h0);
      wait_idle();
      settle();
      check_pe_counters(0);

      // RST_N ALONE IN MID-TRAFFIC WITH BACK-TO-BACK RING WRITES
      // The reset meets the write stream at four phases a quarter packet apart.
      for (int trial = 0; trial < 4; trial++) begin
        for (int s = 0; s < 4; s++)
          post_write(0, 20 + s, 32'(1) << ((s + 2) % 4));
        flush_writes();
        writes.delete();
        for (int s = 0; s < 4; s++)
          model.capture[20 + s] = 1;
        cross_traffic(300, 20);
        for (int k = 0; k < 6; k++)
          set_desc(k, 0, KIND_FMAC, 0, 'h000, 'h100, 16);
        flush_writes();
        for (int k = 0; k < 6; k++)
          for (int i = 0; i < 40; i++)
            send_flit(pe_side[k], 12 + k, $urandom);
        for (int i = 0; i < 48; i++) begin
          if (i % 2 == 0)
            r = make_req(OP_WRITE, 0, i / 2, 32'h002);
          else
            r = make_req(OP_WRITE, 1 + (i / 2) % 6, i / 2, 32'h8);
          ring_send(r);
          writes.push_back(r);
        end
        ring_cycles(40);
        repeat (9 * trial) @(negedge clk);
        @(negedge clk);
        rst_n_set = 0;
        assert_edge = edges;
        for (int s = 0; s < 4; s++)
          send_q[s].delete();
        repeat (400) @(negedge clk);
        for (int s = 0; s < 4; s++)
          check(alive_fall[s] >= assert_edge + 3 && alive_fall[s] <= assert_edge + 6,
                $sformatf("mesh %s alive fell at edge %0d, rst_n low from edge %0d", side_name(s), alive_fall[s], assert_edge + 1));
        // five flits per side go at the first credits after the reset, into an empty route table
        for (int s = 0; s < 4; s++)
          for (int i = 0; i < 5; i++)
            send_flit(s, i, 32'(i));
        release_clk_reset();
        foreach (writes[i])
          ring_wait(writes[i]);

        // Answers before the reset request reached the ring side were taken by logic that the reset
        // then cleared. Later ones must be NOT_READY until clk_ready rises, and OK ones then take effect.
        begin
          string statuses;
          statuses = "";
          foreach (writes[i])
            statuses = {statuses, writes[i].status == OK ? "o" : (writes[i].status == NOT_READY ? "n" : "x")};
          $display("ring write statuses across rst_n: %s", statuses);
        end
        state = 0;
        foreach (writes[i]) begin
          check(writes[i].status == OK || writes[i].status == NOT_READY, $sformatf("ring write %0d status %0d", i, writes[i].status));
          if (writes[i].status == NOT_READY)
            state = state | 1;
          if (writes[i].done_edge > assert_edge + 160 && writes[i].done_edge < e0 + 5)
            check(writes[i].status == NOT_READY, $sformatf("ring write %0d answered %0d at edge %0d, while clk logic is in reset (rst_n from %0d to e0 %0d)",
                                                            i, writes[i].status, writes[i].done_edge, assert_edge, e0));
          if (writes[i].done_edge > e0 + 200)
            check(writes[i].status == OK, $sformatf("ring write %0d answered %0d at edge %0d, long after e0 %0d", i, writes[i].status,
                                                    writes[i].done_edge, e0));
          if (writes[i].done_edge > e0 && writes[i].status == OK) begin
            state = state | 2;
            model.reg_write(writes[i].stop, writes[i].address, writes[i].data);
          end
        end
        check(state == 3, $sformatf("ring writes did not see the clk reset (state %0d)", state));
        for (int s = 0; s < 4; s++)
          check_captured_order((s + 2) % 4, 20 + s, 0, 0);
        for (int s = 0; s < 4; s++) begin
          captured[s].delete();
          model.capture[20 + s] = 0;
        end
        for (int k = 0; k < 6; k++) begin
          for (int a = 0; a < 2048; a++)
            model.pe[k].known[a] = 0;
          model.pe[k].unknown_reads = 0;
        end
        model.clear_expected();
        wait_idle();

        // every tag whose route was written after the reset reaches E, the rest nowhere
        for (int t = 0; t < 24; t++)
          send_flit(3, t, 32'(t));
        wait_idle();
        for (int t = 0; t < 24; t++)
          post_write(0, t, 32'h3F0);
        for (int k = 0; k < 6; k++)
          set_desc(k, 0, KIND_FMAC, 0, 0, 0, 2);
        flush_writes();
        for (int t = 0; t < 24; t++)
          send_flit(3, t, 32'h0);
        wait_idle();
        settle();
        for (int k = 0; k < 6; k++)
          check_pe_counters(k);
        check_link_credits();
      end

      // MINIMUM RST_N PULSE, BANK CONTENTS KEPT
      setup_base();
      for (int k = 0; k < 6; k++)
        set_store_base(k, 'h300);
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h300, 16, 3);
      wait_idle();
      // the alive bit falls once, stays low through the reset and rises once
      for (int s = 0; s < 4; s++) begin
        alive_falls[s] = 0;
        alive_rises[s] = 0;
      end
      // route writes run across the pulse, and only those answered after the NOT_READY ones may stay
      writes.delete();
      for (int t = 0; t < 24; t++) begin
        r = make_req(OP_WRITE, 0, t, 32'h002);
        ring_send(r);
        writes.push_back(r);
      end
      ring_cycles(30);
      @(negedge clk);
      rst_n_set = 0;
      assert_edge = edges;
      repeat (16) @(negedge clk);
      for (int s = 0; s < 4; s++)
        alive_rise[s] = -1;
      rst_n_set = 1;
      repeat (400) @(negedge clk);
      foreach (writes[i])
        ring_wait(writes[i]);
      model.reset();
      state = 0;
      foreach (writes[i]) begin
        check(writes[i].status == OK || writes[i].status == NOT_READY, $sformatf("ring write %0d status %0d", i, writes[i].status));
        if (writes[i].status == NOT_READY)
          state = 1;
        else if (state != 0) begin
          state = 2;
          model.reg_write(0, writes[i].address, writes[i].data);
        end
      end
      check(state == 2, $sformatf("ring writes did not see the short clk reset (state %0d)", state));
      wait_clk_ready();
      for (int t = 0; t < 24; t++)
        send_flit(3, t, 32'(t));
      wait_idle();
      for (int s = 0; s < 4; s++) begin
        check(alive_falls[s] == 1 && alive_rises[s] == 1,
              $sformatf("mesh %s alive fell %0d and rose %0d times after a 16-cycle rst_n pulse at edge %0d (last fall at %0d)",
                        side_name(s), alive_falls[s], alive_rises[s], assert_edge + 1, alive_fall[s]));
        check(alive_fall[s] >= assert_edge + 3, $sformatf("mesh %s alive fell at edge %0d", side_name(s), alive_fall[s]));
      end
      setup_base();
      for (int k = 0; k < 6; k++)
        readback(k, 'h300, 16);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();

      // SHIFT MODE, THEN A POWER-UP RESET
      shift_and_power_up();
      reg_read(0, 'h021, value);
      check(value[2:0] == 0, $sformatf("MBIST_STATUS %03b after shift and reset", value[2:0]));
      reg_read(0, 'h030, value);
      check(value[3:0] == 4'hF, $sformatf("LINK_STATUS %h after shift and reset", value[3:0]));
      setup_base();
      for (int k = 0; k < 6; k++)
        set_store_base(k, 'h040);
      for (int s = 0; s < 4; s++)
        post_write(0, 20 + s, 32'(1) << ((s + 2) % 4));
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h040, 16, 3);
      cross_traffic(50, 20);
      for (int k = 0; k < 6; k++)
        readback(k, 'h040, 16);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();
    endtask

    // Shift mode is left with both resets low, as at power-up. In a netlist the shift leaves the
    // flops and possibly the banks holding anything, so outputs are not judged until the reset has
    // acted, and no bank word is taken as known.
    task automatic shift_and_power_up();
      for (int s = 0; s < 4; s++)
        fork
          automatic int side = s;
          neighbor_down(side);
        join_none
      @(negedge clk);
      rst_n_set = 0;
      @(negedge ring_clk);
      ring_rst_n_set = 0;
      repeat (24) @(negedge ring_clk);
      monitors_on = 0;
      ring_monitor_on = 0;
      scan_mode_set = 1;
      scan_en_set = 1;
      repeat (2) @(negedge scan_clk);
      scan_shift = 1;
      repeat (64) @(negedge scan_clk);
      scan_shift = 0;
      repeat (2) @(negedge scan_clk);
      scan_en_set = 0;
      repeat (2) @(negedge scan_clk);
      scan_mode_set = 0;
      // the ring reset takes a few cycles to reach the output again
      repeat (8) @(negedge ring_clk);
      ring_quiet_check = 1;
      repeat (16) @(negedge ring_clk);
      ring_quiet_check = 0;
      ring_rst_n_set = 1;
      ring_tx_q.delete();
      ring_pending.delete();
      ring_rx_len = 0;
      repeat (3) @(negedge ring_clk);
      ring_monitor_on = 1;
      for (int k = 0; k < 6; k++)
        for (int a = 0; a < 2048; a++)
          model.pe[k].known[a] = 0;
      release_clk_reset();
    endtask

    // One rst_n pulse of a few clk cycles at a random point of the cycle, on an idle cluster. The pulse
    // is shorter than the ring handshake, so the clk domain resets on the acknowledge, or after the
    // drain alone while ring_rst_n holds the ring in reset, and then releases without the pin.
    task automatic short_pulse(int width, bit ring_held);
      localparam int ALIVE_LIMIT = 2000;   // clk cycles; handshake and release fit in about 140
      int point;
      int status;
      logic [31:0] value;
      longint low_before;
      bit back;
      string label;
      string counts;

      if (ring_held)
        label = $sformatf("%0d-cycle rst_n pulse with ring_rst_n low", width);
      else
        label = $sformatf("%0d-cycle rst_n pulse with ring_clk running", width);
      wait_idle();
      for (int s = 0; s < 4; s++) begin
        alive_falls[s] = 0;
        alive_rises[s] = 0;
      end

      // ring reset, settled on the clk side before the pulse
      if (ring_held) begin
        @(negedge ring_clk);
        ring_rst_n_set = 0;
        repeat (10) @(negedge ring_clk);
        ring_quiet_check = 1;
      end

      // Both pin edges keep at least 1% of the period away from the rising clk edge, where the
      // direct write would race the registered drive.
      do
        point = $urandom_range(999, 1);
      while (point > 490 && point < 510);
      pulse_cycles = width;
      pulse_phase = clk_period * point / 1000.0;
      low_before = rst_low_edges;
      pulse_request = 1;
      @(negedge clk);
      while (pulse_request)
        @(negedge clk);
      check(rst_low_edges - low_before == width, $sformatf("%s sampled low at %0d clk edges", label,
                                                          rst_low_edges - low_before));

      if (ring_held) begin
        repeat ($urandom_range(16, 6)) @(negedge ring_clk);
        ring_quiet_check = 0;
        ring_rst_n_set = 1;
        // the stops leave reset some cycles after the pin, and drop a packet that comes earlier
        repeat (16) @(negedge ring_clk);
      end

      // ALIVE BITS FALL ONCE AND RISE ONCE
      back = 0;
      while (!back && edges - pulse_edge < ALIVE_LIMIT) begin
        @(negedge clk);
        back = 1;
        for (int s = 0; s < 4; s++)
          if (alive_rises[s] == 0)
            back = 0;
      end
      counts = "";
      for (int s = 0; s < 4; s++)
        counts = {counts, $sformatf(" %s %0d/%0d", side_name(s), alive_falls[s], alive_rises[s])};
      check(back, $sformatf("mesh alive not back %0d clk cycles after a %s (falls/rises%s)", ALIVE_LIMIT, label, counts));
      if (back)
        for (int s = 0; s < 4; s++) begin
          check(alive_falls[s] == 1 && alive_rises[s] == 1,
                $sformatf("mesh %s alive fell %0d and rose %0d times after a %s", side_name(s), alive_falls[s],
                          alive_rises[s], label));
          check(alive_fall[s] >= pulse_edge + 3 && alive_fall[s] <= pulse_edge + 6,
                $sformatf("mesh %s alive fell at edge %0d after a %s from edge %0d", side_name(s), alive_fall[s],
                          label, pulse_edge));
          check(alive_back[s] - alive_fall[s] > 8,
                $sformatf("mesh %s alive low for only %0d cycles after a %s", side_name(s),
                          alive_back[s] - alive_fall[s], label));
        end

      // RING ACCESS TO CLK LOGIC
      // CYCLE counts from the end of the clk reset, so a value below the cycles since the pulse
      // shows that the reset took place.
      reg_access(OP_READ, 1, 'h085, '0, status, value);
      check(status == OK, $sformatf("read of PE 0 CYCLE after a %s answered status %0d", label, status));
      if (status == OK)
        check(value < edges - pulse_edge, $sformatf("PE 0 CYCLE %0d after a %s, %0d cycles after the pin fell", value,
                                                    label, edges - pulse_edge));
      $display("%s at %0.3f of the cycle: alive low from %0d to %0d cycles after the pin, CYCLE %0d, status %0d",
               label, point / 1000.0, alive_fall[0] - pulse_edge, back ? alive_back[0] - pulse_edge : -1, value, status);

      // A cluster left in reset is brought back with a full reset, so that every width is judged
      // on its own.
      if (!back || status != OK) begin
        cluster_reset();
        return;
      end
      model.reset();

      // MESH TRAFFIC AND CREDITS AFTER THE RESET
      for (int s = 0; s < 4; s++)
        post_write(0, 20 + s, 32'(1) << ((s + 2) % 4));
      flush_writes();
      cross_traffic(10, 20);
      wait_idle();
      check_link_credits();
    endtask

    task automatic test_short_resets();
      for (int width = 1; width <= 7; width++) begin
        short_pulse(width, 0);
        short_pulse(width, 1);
      end
    endtask

    task automatic test_hazards();
      real rate;
      longint count;
      logic [15:0] w0;
      logic [15:0] w1;
      int act_bank;
      logic [63:0] word;

      setup_base();

      // ACTIVATION BANK IN ITS OWN PAIR ON EVERY WEIGHT, ROW ADVANCE WITH A FULL QUEUE
      // Pair banks are 2i mod 8 from ACC 0x400, and activations start at 0x100.
      set_store_base(0, 'h100);
      set_desc(0, 0, KIND_FMAC, 0, 'h100, 'h400, 8);
      flush_writes();
      load_region(0, 'h100, 48, 0);
      wait_idle();
      set_store_base(0, 'h400);
      flush_writes();
      load_region(0, 'h400, 16, 1);
      wait_idle();
      clear_mul_counts();
      for (int r = 0; r < 24; r++) begin
        act_bank = (('h100 + r) & 7) >> 1;
        for (int c = 0; c < 8; c += 2) begin
          w0 = (c & 3) == act_bank ? random_bf16() : 16'h0;
          w1 = ((c + 1) & 3) == act_bank ? random_bf16() : 16'h0;
          send_flit(pe_side[0], 12, {w1, w0});
        end
      end
      // the same stream with every weight nonzero
      for (int r = 0; r < 24; r++)
        for (int c = 0; c < 8; c += 2)
          send_flit(pe_side[0], 12, {random_bf16(), random_bf16()});
      wait_idle();
      readback(0, 'h400, 16);
      wait_idle();

      // REUSE DISTANCES 1 TO 4 ON PE 1 TO 4, SHORT ROWS
      // Distance 1 uses 2 columns and w0 only, distance 2 uses 2 columns, distance 3 indices 0, 2 and 3
      // of 4 columns, and distance 4 indices 0, 1, 2 and 4 of 6 columns.
      for (int k = 1; k <= 4; k++) begin
        set_store_base(k, 'h000);
        set_desc(k, 0, KIND_FMAC, 0, 'h006, 'h400, k == 1 ? 2 : (k == 2 ? 2 : (k == 3 ? 4 : 6)));
      end
      flush_writes();
      for (int k = 1; k <= 4; k++)
        load_region(k, 'h000, 'h40, 0);
      wait_idle();
      for (int k = 1; k <= 4; k++)
        set_store_base(k, 'h400);
      flush_writes();
      for (int k = 1; k <= 4; k++)
        load_region(k, 'h400, 16, 1);
      wait_idle();
      clear_mul_counts();
      for (int i = 0; i < 48; i++) begin
        send_flit(pe_side[1], 13, {16'h0, random_bf16()});
        send_flit(pe_side[2], 14, {random_bf16(), random_bf16()});
        send_flit(pe_side[3], 15, {16'h0, random_bf16()});
        send_flit(pe_side[3], 15, {random_bf16(), random_bf16()});
        send_flit(pe_side[4], 16, {random_bf16(), random_bf16()});
        send_flit(pe_side[4], 16, {16'h0, random_bf16()});
        send_flit(pe_side[4], 16, {16'h0, random_bf16()});
      end
      wait_idle();
      settle();
      for (int k = 1; k <= 4; k++) begin
        pe_rate(k, rate, count);
        $display("reuse distance %0d: %0d weights, %0.3f weights per cycle", k, count, rate);
        // activation rows walk over all banks, so some weights meet their own pair
        case (k)
          1: check(rate > 0.27 && rate < 0.34, $sformatf("reuse distance 1: %0.3f, expected one weight every three cycles", rate));
          2: check(rate > 0.54 && rate < 0.67, $sformatf("reuse distance 2: %0.3f, expected two weights every three cycles", rate));
          // one weight in 6 of every 8 rows meets the activation bank, so 3 or 4 weights a row issue at 0.8
          default: check(rate > 0.78 && rate < 0.82, $sformatf("reuse distance %0d: %0.3f, expected 0.8", k, rate));
        endcase
        readback(k, 'h400, 12);
      end
      wait_idle();

      // SEND RIGHT AFTER THE LAST WEIGHT OF A ROW, CLEAR BY STORE, STORE THEN WEIGHT
      set_desc(5, 0, KIND_FMAC, 0, 'h010, 'h020, 4);
      set_desc(5, 1, KIND_STORE, 0, 'h020, 0, 0);
      set_desc(5, 2, KIND_STORE, 0, 'h012, 0, 0);
      post_write(6, 18, 32'h8 | 1);
      post_write(6, 19, 32'h8 | 2);
      post_write(0, 18, 32'h200);
      post_write(0, 19, 32'h200);
      set_store_base(5, 'h010);
      flush_writes();
      load_region(5, 'h010, 'h18, 1);
      for (int i = 0; i < 2; i++)
        send_flit(pe_side[5], 17, {random_bf16(), random_bf16()});
      send_flit(pe_side[5], 11, {5'd0, 11'd7, 5'd0, 11'h020});
      for (int i = 0; i < 2; i++)
        send_flit(pe_side[5], 17, {random_bf16(), random_bf16()});
      for (int i = 0; i < 8; i++)
        send_flit(pe_side[5], 18, 32'h0);
      word = random_act();
      send_flit(pe_side[5], 19, word[31:0]);
      send_flit(pe_side[5], 19, word[63:32]);
      for (int i = 0; i < 2; i++)
        send_flit(pe_side[5], 17, {random_bf16(), random_bf16()});
      send_flit(pe_side[5], 11, {5'd0, 11'd7, 5'd0, 11'h020});
      wait_idle();

      // A SEND PASSED BY STORES AND WEIGHTS ON THE WORDS IT READS
      set_desc(5, 1, KIND_STORE, 0, 'h020, 0, 0);
      set_desc(5, 0, KIND_FMAC, 0, 'h010, 'h020, 4);
      flush_writes();
      send_flit(pe_side[5], 11, {5'd0, 11'd7, 5'd0, 11'h020});
      for (int i = 0; i < 4; i++) begin
        word = random_acc();
        send_flit(pe_side[5], 18, word[31:0]);
        send_flit(pe_side[5], 18, word[63:32]);
      end
      for (int i = 0; i < 4; i++)
        send_flit(pe_side[5], 17, {random_bf16(), random_bf16()});
      send_flit(pe_side[5], 11, {5'd0, 11'd7, 5'd0, 11'h020});
      wait_idle();

      // ADDRESSES WRAP AT WORD 2,047, ACC_BASE BIT 16 IS IGNORED, A DESCRIPTOR WRITE DROPS A HALF WORD
      set_desc(2, 3, KIND_STORE, 0, 'h7F8, 0, 0);
      set_desc(2, 4, KIND_FMAC, 0, 'h7FE, 'h7FD, 8);
      post_write(3, 20, 32'h8 | 3);
      post_write(3, 21, 32'h8 | 4);
      post_write(0, 20, 32'h040);
      post_write(0, 21, 32'h040);
      flush_writes();
      for (int i = 0; i < 20; i++) begin
        word = random_act();
        send_flit(pe_side[2], 20, word[31:0]);
        send_flit(pe_side[2], 20, word[63:32]);
      end
      for (int i = 0; i < 12; i++)
        send_flit(pe_side[2], 21, {random_bf16(), random_bf16()});
      send_flit(pe_side[2], 20, 32'hDEAD_0001);
      wait_idle();
      post_write(3, 'h042 + 4 * 3, '0);
      flush_writes();
      send_flit(pe_side[2], 20, 32'h1111_2222);
      send_flit(pe_side[2], 20, 32'h3333_4444);
      readback(2, 'h7F8, 8);
      readback(2, 'h000, 12);
      wait_idle();

      // DESCRIPTOR REWRITE UNDER TRAFFIC
      test_rewrite();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);

      test_descriptors();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask

    // Every descriptor in every kind and every tag map entry, on all six PEs with the same flits.
    // Tag t maps to descriptor t mod 8. In the first half sends leave on tags 24 to 31 and the
    // other tags reach the PEs, in the second half sends leave on tags 0 to 7.
    task automatic test_descriptors();
      int kind[8];
      int out_base;
      int tag;
      int d;
      logic [15:0] w[2];

      // words 0x000 to 0x1FF known in every PE
      post_write(0, 0, 32'h3F0);
      for (int k = 0; k < 6; k++) begin
        post_write(k + 1, 0, 32'h8 | 0);
        set_desc(k, 0, KIND_STORE, 0, 'h000, 0, 0);
      end
      flush_writes();
      for (int a = 0; a < 'h200; a++) begin
        send_flit(0, 0, a % 3 == 0 ? $urandom : {random_bf16(), random_bf16()});
        send_flit(0, 0, {random_bf16(), random_bf16()});
      end
      wait_idle();

      for (int half = 0; half < 2; half++) begin
        out_base = half == 0 ? 24 : 0;
        for (int t = 0; t < 32; t++)
          post_write(0, t, (t >= out_base && t < out_base + 8) ? 32'(1) << (t % 4) : 32'h3F0);
        for (int k = 0; k < 6; k++)
          for (int t = 0; t < 32; t++)
            post_write(k + 1, t, 32'h8 | (t % 8));
        flush_writes();
        for (int round = 0; round < 4; round++) begin
          for (int j = 0; j < 8; j++)
            kind[j] = (j + round + 2 * half) % 4;
          for (int k = 0; k < 6; k++)
            for (int j = 0; j < 8; j++)
              set_desc(k, j, kind[j], out_base + j, 'h010 * j + round, 'h100 + 'h18 * j + 2 * round + half,
                       2 + 2 * ((j + round) % 3));
          flush_writes();
          for (int i = 0; i < 96; i++) begin
            do
              tag = $urandom_range(31);
            while (tag >= out_base && tag < out_base + 8);
            d = tag % 8;
            case (kind[d])
              KIND_FMAC: begin
                for (int j = 0; j < 2; j++)
                  case ($urandom_range(5))
                    0: w[j] = 16'h0000;
                    1: w[j] = 16'h8000;
                    2: w[j] = {1'($urandom), 8'h00, 7'($urandom)};
                    default: w[j] = random_bf16(110, 135);
                  endcase
                send_flit(0, tag, {w[1], w[0]});
              end
              KIND_SEND:
                send_flit(0, tag, {5'd0, 11'($urandom_range(3)), 5'd0, 11'($urandom_range('h1F8))});
              default:
                send_flit(0, tag, $urandom);
            endcase
          end
          wait_idle();
        end
      end

      for (int t = 0; t < 32; t++)
        post_write(0, t, 32'h000);
      flush_writes();
      setup_base();
      for (int k = 0; k < 6; k++)
        readback(k, 'h000, 'h200);
      wait_idle(40000);
    endtask

    // PE 0 streams one weight flit per pair while its descriptor moves to new bases.
    // The split point is found from the old region, then the model replays the stream.
    task automatic test_rewrite();
      localparam int FLITS = 64;
      logic [31:0] payload[FLITS];
      logic [63:0] saved[2048];
      bit saved_known[2048];
      int split;
      int match_count;
      int found;
      pe_ref trial;
      flit_t seen[$];

      set_store_base(0, 'h000);
      set_desc(0, 0, KIND_FMAC, 0, 'h000, 'h400, 2046);
      flush_writes();
      load_region(0, 'h000, 2, 0);
      wait_idle();
      set_store_base(0, 'h400);
      flush_writes();
      load_region(0, 'h400, 256, 2);
      wait_idle();
      set_store_base(0, 'h200);
      flush_writes();
      load_region(0, 'h200, 256, 2);
      wait_idle();
      saved = model.pe[0].mem;
      saved_known = model.pe[0].known;

      for (int i = 0; i < FLITS; i++)
        payload[i] = {random_bf16(), random_bf16()};
      model.capture[12] = 0;
      for (int i = 0; i < FLITS; i++)
        send_q[pe_side[0]].push_back({1'b1, 5'd12, payload[i]});
      // keep the model out of it: the stream is replayed below
      model.route[12] = '0;
      send_idle_pct[pe_side[0]] = 85;
      repeat (60) @(posedge clk);
      post_write(1, 'h041, desc_base('h001, 'h200));
      ring_wait(posted[0]);
      posted.delete();
      wait_idle();
      send_idle_pct[pe_side[0]] = 0;
      model.route[12] = 10'h010;

      // read the old and new regions raw
      model.capture[24] = 1;
      send_flit(pe_side[0], 6, {5'd0, 11'd255, 5'd0, 11'h400});
      send_flit(pe_side[0], 6, {5'd0, 11'd255, 5'd0, 11'h200});
      wait_idle();
      seen = captured[out_side[0]];
      captured[out_side[0]].delete();
      model.capture[24] = 0;
      check(seen.size() == 1024, $sformatf("%0d flits read back around the rewrite, expected 1024", seen.size()));

      found = -1;
      match_count = 0;
      for (split = 0; split <= FLITS && seen.size() == 1024; split++) begin
        trial = new(0);
        trial.mem = saved;
        trial.known = saved_known;
        trial.reg_write('h040, desc_ctrl(KIND_FMAC, 0));
        trial.reg_write('h041, desc_base('h000, 'h400));
        trial.reg_write('h042, 32'd2046);
        trial.tagmap[12] = 4'h8;
        for (int i = 0; i < FLITS; i++) begin
          if (i == split)
            trial.reg_write('h041, desc_base('h001, 'h200));
          trial.process(5'd12, payload[i]);
        end
        if (split == FLITS)
          trial.reg_write('h041, desc_base('h001, 'h200));
        begin
          bit same;
          same = 1;
          for (int a = 0; a < 256 && same; a++) begin
            if ({seen[2 * a + 1].data, seen[2 * a].data} != trial.mem['h400 + a])
              same = 0;
            if ({seen[512 + 2 * a + 1].data, seen[512 + 2 * a].data} != trial.mem['h200 + a])
              same = 0;
          end
          if (same) begin
            match_count++;
            found = split;
          end
        end
      end
      check(match_count == 1, $sformatf("descriptor rewrite: %0d split points match the memory", match_count));
      check(found > 0 && found < FLITS, $sformatf("descriptor rewrite landed outside the stream (flit %0d)", found));
      $display("descriptor rewrite took effect after flit %0d of %0d", found, FLITS);
      if (found >= 0) begin
        model.pe[0].mem = saved;
        model.pe[0].known = saved_known;
        model.pe[0].col[0] = 0;
        model.pe[0].row[0] = 0;
        model.pe[0].act_base[0] = 'h000;
        model.pe[0].acc_base[0] = 'h400;
        for (int i = 0; i < FLITS; i++) begin
          if (i == found)
            model.pe[0].reg_write('h041, desc_base('h001, 'h200));
          model.pe[0].process(5'd12, payload[i]);
        end
        if (found == FLITS)
          model.pe[0].reg_write('h041, desc_base('h001, 'h200));
      end
      model.pe[0].send_out.delete();
    endtask

    task automatic test_credits();
      real rate_before[6];
      real rate_after[6];
      longint start_edge;
      longint start_sent;
      int accepted;

      setup_base();
      for (int k = 0; k < 6; k++) begin
        set_desc(k, 0, KIND_FMAC, 0, 'h000, 'h100, 16);
        set_store_base(k, 'h000);
      end
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h000, 'h120, 1);
      wait_idle();

      // fresh unmapped-tag rate into each PE (tag 20 reaches the PE, its tag map is empty)
      for (int k = 0; k < 6; k++) begin
        post_write(0, 20, 32'(1) << (4 + k));
        flush_writes();
        start_sent = sent_count[3];
        start_edge = edges;
        for (int i = 0; i < 200; i++)
          send_flit(3, 20, $urandom);
        wait_idle();
        rate_before[k] = 200.0 / real'(last_send_edge[3] - start_edge);
      end

      // all nonzero, all zero and unmapped streams at full rate on every PE at once
      post_write(0, 20, 32'h3F0);
      flush_writes();
      for (int k = 0; k < 6; k++) begin
        for (int i = 0; i < 64; i++)
          send_flit(pe_side[k], 12 + k, {random_bf16(), random_bf16()});
        for (int i = 0; i < 64; i++)
          send_flit(pe_side[k], 12 + k, {($urandom_range(1) ? 16'h8000 : 16'h0000), 16'h0040});
      end
      for (int i = 0; i < 150; i++) begin
        send_flit(2, 20, $urandom);
        send_flit(3, 20, $urandom);
      end
      wait_idle();
      for (int k = 0; k < 6; k++)
        readback(k, 'h100, 32);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();

      // all-zero flits into one PE at full rate cost no cycle
      start_edge = edges;
      for (int i = 0; i < 200; i++)
        send_flit(pe_side[2], 14, {16'h8000, 16'h0000});
      wait_idle();
      $display("PE 2 all-zero flits accepted per cycle: %0.3f", 200.0 / real'(last_send_edge[pe_side[2]] - start_edge));
      check(200.0 / real'(last_send_edge[pe_side[2]] - start_edge) > 0.95, "all-zero flits are not taken at full rate");

      // each PE sends at full rate once the streams are over
      for (int k = 0; k < 6; k++) begin
        tag_count[24 + k] = 0;
        readback(k, 'h000, 128);
      end
      wait_idle();
      for (int k = 0; k < 6; k++) begin
        real rate;
        rate = real'(tag_count[24 + k]) / real'(tag_last_edge[24 + k] - tag_first_edge[24 + k] + 1);
        $display("PE %0d sends %0d flits at %0.3f per cycle", k, tag_count[24 + k], rate);
        check(tag_count[24 + k] == 256, $sformatf("PE %0d sent %0d flits, expected 256", k, tag_count[24 + k]));
      end
      // PE 2 and PE 3 have outputs N and E to themselves
      begin
        real rate;
        rate = real'(tag_count[26]) / real'(tag_last_edge[26] - tag_first_edge[26] + 1);
        check(rate > 0.95, $sformatf("PE 2 alone on N sends %0.3f flits per cycle", rate));
        rate = real'(tag_count[27]) / real'(tag_last_edge[27] - tag_first_edge[27] + 1);
        check(rate > 0.95, $sformatf("PE 3 alone on E sends %0.3f flits per cycle", rate));
      end

      // the same unmapped rate afterwards
      for (int k = 0; k < 6; k++) begin
        post_write(0, 20, 32'(1) << (4 + k));
        flush_writes();
        start_edge = edges;
        for (int i = 0; i < 200; i++)
          send_flit(3, 20, $urandom);
        wait_idle();
        rate_after[k] = 200.0 / real'(last_send_edge[3] - start_edge);
        $display("PE %0d unmapped flits accepted per cycle: %0.3f before, %0.3f after", k, rate_before[k], rate_after[k]);
        check(rate_after[k] > rate_before[k] * 0.97, $sformatf("PE %0d takes unmapped flits slower after the streams", k));
      end
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);

      // each mesh output with its neighbor stopped takes 5 credits plus one input buffer
      for (int s = 0; s < 4; s++) begin
        post_write(0, 21, 32'(1) << s);
        flush_writes();
        drain_hold[s] = 1;
        start_sent = sent_count[(s + 1) % 4];
        for (int i = 0; i < 16; i++)
          send_flit((s + 1) % 4, 21, {8'd0, 24'(i)});
        repeat (80) @(posedge clk);
        accepted = int'(sent_count[(s + 1) % 4] - start_sent);
        check(accepted == 10, $sformatf("%0d flits accepted towards stopped %s, expected 10", accepted, side_name(s)));
        check(nb_fill[s] == 5, $sformatf("stopped neighbor %s holds %0d flits, expected 5", side_name(s), nb_fill[s]));
        drain_hold[s] = 0;
        wait_idle();
      end
      check_link_credits();

      // DROP_COUNT SATURATES AFTER 65,535 UNMAPPED FLITS
      post_write(0, 20, 32'h3F0);
      flush_writes();
      for (int i = 0; i < 65540 / 4; i++)
        for (int s = 0; s < 4; s++)
          send_flit(s, 20, 32'(i));
      wait_idle(80000);
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask

    task automatic test_multicast();
      int count_e;
      int count_s;
      int first_s;

      setup_base();

      // PE INGRESS FULL BEHIND A BLOCKED SEND, FIRST TRAFFIC AFTER RESET
      // Every mesh side is held, so each PE's first send stalls, the second waits at the head of
      // its queue, and the stores behind it fill the queue and the ingress FIFO. The router must
      // then stop at the FIFO's 8 credits, or a store word is lost. Each PE gets one unbroken
      // stream, PE 0 to 3 first and PE 4 and 5, which share sides with them, after.
      for (int k = 0; k < 6; k++)
        set_store_base(k, 'h200);
      flush_writes();
      for (int group = 0; group < 2; group++) begin
        for (int s = 0; s < 4; s++)
          drain_hold[s] = 1;
        for (int k = 4 * group; k < 4 + 2 * group; k++) begin
          load_region(k, 'h200, 16, 3);
          readback(k, 'h200, 16);
          readback(k, 'h200, 2);
          load_region(k, 'h210, 24, 3);
          readback(k, 'h210, 24);
        end
        repeat (400) @(posedge clk);
        for (int s = 0; s < 4; s++)
          drain_hold[s] = 0;
        wait_idle();
      end
      for (int k = 0; k < 6; k++) begin
        set_desc(k, 1, KIND_FMAC, 0, 'h000, 'h100, 32);
        post_write(k + 1, 18, 32'h8 | 1);
        set_store_base(k, 'h000);
      end
      post_write(0, 18, 32'h096);                   // E, S, PE 0, PE 3
      post_write(0, 19, 32'h003);                   // N, E
      post_write(0, 21, 32'h000);                   // dropped
      post_write(0, 22, 32'h3FF);                   // everywhere, back to W too
      post_write(0, 30, 32'h002);
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h000, 'h140, 1);
      wait_idle();

      // multicast to mesh and PEs
      for (int i = 0; i < 64; i++)
        send_flit(3, 18, {random_bf16(), random_bf16()});
      for (int i = 0; i < 16; i++)
        send_flit(3, 22, {random_bf16(), random_bf16()});
      for (int i = 0; i < 32; i++)
        send_flit(0, 21, $urandom);
      wait_idle();

      // N stops draining while W multicasts to N and E and S keeps sending to E
      drain_hold[0] = 1;
      model.capture[19] = 1;
      model.capture[30] = 1;
      for (int i = 0; i < 20; i++)
        send_flit(3, 19, {8'd19, 24'(i)});
      repeat (100) @(posedge clk);
      count_e = 0;
      foreach (captured[1][i])
        if (captured[1][i].tag == 19)
          count_e++;
      check(captured[0].size() == 5, $sformatf("blocked N took %0d flits, expected 5", captured[0].size()));
      check(count_e == 6, $sformatf("E took %0d multicast flits while N is blocked, expected 6", count_e));
      for (int i = 0; i < 20; i++)
        send_flit(2, 30, {8'd30, 24'(i)});
      repeat (100) @(posedge clk);
      count_s = 0;
      foreach (captured[1][i])
        if (captured[1][i].tag == 30)
          count_s++;
      check(count_s == 20, $sformatf("S to E moved %0d of 20 flits while W is held", count_s));
      drain_hold[0] = 1'b0;
      wait_idle();
      check_captured_order(0, 19, 20, 1);
      check_captured_order(1, 19, 20, 1);
      check_captured_order(1, 30, 20, 1);
      for (int s = 0; s < 4; s++)
        captured[s].delete();

      // a route table rewrite moves a running stream from E to S at one flit
      post_write(0, 19, 32'h002);
      flush_writes();
      for (int i = 0; i < 400; i++)
        send_flit(3, 19, {8'd19, 24'(i)});
      repeat (100) @(posedge clk);
      post_write(0, 19, 32'h004);
      flush_writes();
      wait_idle();
      count_e = captured[1].size();
      count_s = captured[2].size();
      check(count_e + count_s == 400, $sformatf("route rewrite: %0d + %0d flits, expected 400", count_e, count_s));
      check_captured_order(1, 19, count_e, 1);
      check_captured_order(2, 19, count_s, 1);
      first_s = count_s > 0 ? int'(captured[2][0].data[23:0]) : 400;
      check(first_s == count_e && count_e > 0 && count_s > 0,
            $sformatf("route rewrite split: E has %0d flits, S starts at flit %0d", count_e, first_s));
      for (int s = 0; s < 4; s++)
        captured[s].delete();
      model.capture[19] = 0;
      model.capture[30] = 0;

      // three inputs at full rate into W share it in turn
      post_write(0, 23, 32'h008);
      flush_writes();
      model.capture[23] = 1;
      for (int i = 0; i < 60; i++)
        for (int s = 0; s < 3; s++)
          send_flit(s, 23, {8'(s), 24'(i)});
      wait_idle();
      begin
        int share[3];
        for (int s = 0; s < 3; s++)
          share[s] = 0;
        for (int i = 0; i < 45 && i < captured[3].size(); i++)
          share[captured[3][i].data[31:24]]++;
        $display("W output, first 45 flits: %0d from N, %0d from E, %0d from S", share[0], share[1], share[2]);
        for (int s = 0; s < 3; s++)
          check(share[s] >= 13 && share[s] <= 17, $sformatf("round robin gave %s %0d of the first 45 flits", side_name(s), share[s]));
        for (int s = 0; s < 3; s++) begin
          int last;
          int seen;
          last = -1;
          seen = 0;
          foreach (captured[3][i])
            if (captured[3][i].data[31:24] == 8'(s)) begin
              check(int'(captured[3][i].data[23:0]) == last + 1, $sformatf("flit %0d from %s after %0d on W", captured[3][i].data[23:0], side_name(s), last));
              last = int'(captured[3][i].data[23:0]);
              seen++;
            end
          check(seen == 60, $sformatf("%0d of 60 flits from %s reached W", seen, side_name(s)));
        end
      end
      captured[3].delete();
      model.capture[23] = 0;

      for (int k = 0; k < 6; k++)
        readback(k, 'h100, 64);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();

      for (int k = 0; k < 6; k++)
        set_store_base(k, 'h400);
      flush_writes();
      mixed_tags();
      pe_mixed_tags();
      route_write_behind_head();
      route_write_in_stream();
      for (int k = 0; k < 6; k++)
        if (model.pe[k].ptr[6] > 0)
          readback(k, 'h400, model.pe[k].ptr[6]);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();
    endtask

    // One mesh side at a time sends flits whose tag changes from one flit to the next, over unicast
    // and multicast routes to mesh sides and PEs, while the neighbors return credits at random.
    task automatic mixed_tags();
      int tags[10] = '{0, 1, 2, 3, 4, 19, 20, 21, 22, 23};
      int count[5];
      int tag;
      int source;
      int rival;
      int stopped;

      post_write(0, 0, 32'h010);                    // PE 0
      post_write(0, 1, 32'h022);                    // E, PE 1
      post_write(0, 2, 32'h240);                    // PE 2, PE 5
      post_write(0, 3, 32'h085);                    // N, S, PE 3
      post_write(0, 4, 32'h3F0);                    // every PE, stored by PE 4 alone
      post_write(0, 19, 32'h002);                   // E
      post_write(0, 20, 32'h004);                   // S
      post_write(0, 21, 32'h007);                   // N, E, S
      post_write(0, 22, 32'h000);                   // dropped
      post_write(0, 23, 32'h108);                   // W, PE 4 (unmapped there)
      post_write(6, 2, 32'h8 | 6);
      flush_writes();

      for (int k = 0; k < 5; k++)
        count[k] = 0;
      tag = 0;
      // Each side sends in turn against a rival side. The gaps of later rounds let its buffer run
      // nearly empty as well as full.
      for (int round = 0; round < 12; round++) begin
        source = (3 + round) % 4;
        rival = (source + 1 + round % 3) % 4;
        stopped = round % 3 == 2 ? (source + 2) % 4 : -1;
        send_idle_pct[source] = 20 * (round / 4);
        for (int s = 0; s < 4; s++)
          drain_idle_pct[s] = $urandom_range(60);
        for (int i = 0; i < 120; i++) begin
          if ($urandom_range(3) != 0)
            tag = tags[$urandom_range(9)];
          if (tag < 5)
            count[tag]++;
          send_flit(source, tag, $urandom);
        end
        for (int i = 0; i < 80; i++)
          send_flit(rival, tags[5 + $urandom_range(4)], $urandom);
        if (stopped >= 0)
          drain_hold[stopped] = 1;
        repeat (200) @(posedge clk);
        if (stopped >= 0)
          drain_hold[stopped] = 0;
        wait_idle();
        send_idle_pct[source] = 0;
      end
      for (int s = 0; s < 4; s++)
        drain_idle_pct[s] = 0;

      // whole words in every store region
      for (int k = 0; k < 5; k++)
        if (count[k] % 2 == 1)
          send_flit(3, k, $urandom);
      wait_idle();
    endtask

    // Every PE sends one-word tasks of two descriptors in random order, so the tag on its router
    // input changes every two flits or more. The second descriptor's flits go to several sides
    // draining at random, then all to E, where up to six PE inputs take turns.
    task automatic pe_mixed_tags();
      int out_tag[6] = '{19, 20, 21, 23, 19, 20};
      int start;

      for (int phase = 0; phase < 3; phase++) begin
        for (int k = 0; k < 6; k++) begin
          set_desc(k, 5, KIND_SEND, phase == 0 ? out_tag[k] : 19, 0, 0, 0);
          post_write(k + 1, 12 + k, 32'h8 | 5);
        end
        flush_writes();
        for (int s = 0; s < 4; s++)
          drain_idle_pct[s] = phase == 0 ? $urandom_range(80, 40) : (phase == 1 ? 0 : $urandom_range(50));
        for (int i = 0; i < 50; i++)
          for (int k = 0; k < 6; k++) begin
            start = $urandom_range('h13F);
            send_flit(pe_side[k], $urandom_range(1) ? 6 + k : 12 + k, {5'd0, 11'd0, 5'd0, 11'(start)});
          end
        wait_idle();
      end
      for (int s = 0; s < 4; s++)
        drain_idle_pct[s] = 0;
    endtask

    // N is held, so the first five flits of tag 20 from W fill its neighbor and the sixth waits at
    // the head of W after its E and PE 0 copies have left. The route is rewritten with up to four
    // flits queued behind the head. The head keeps the old mask and every later flit takes the new
    // one. The model looks up the queued flits only after the write.
    task automatic route_write_behind_head();
      logic [9:0] old_mask;
      longint start_sent;
      int waiting;

      post_write(1, 20, 32'h8 | 6);
      post_write(2, 20, 32'h8 | 6);
      flush_writes();
      for (int trial = 0; trial < 6; trial++) begin
        waiting = trial % 5;
        old_mask = trial % 2 == 0 ? 10'h013 : 10'h001;
        post_write(0, 20, 32'(old_mask));
        flush_writes();

        // head looked up before the write
        drain_hold[0] = 1;
        start_sent = sent_count[3];
        for (int i = 0; i < 6; i++)
          send_flit(3, 20, {8'(trial), 24'(i)});
        while (send_q[3].size() > 0)
          @(posedge clk);
        model.hold[3] = 1;
        for (int i = 6; i < 6 + waiting; i++)
          send_flit(3, 20, {8'(trial), 24'(i)});
        repeat (80) @(posedge clk);
        check(sent_count[3] - start_sent == 6 + waiting && nb_fill[0] == 5,
              $sformatf("%0d flits taken from W and %0d held by N, expected %0d and 5", sent_count[3] - start_sent,
                        nb_fill[0], 6 + waiting));
        check(model.pending(0) == 1 && model.pending(1) == 0,
              $sformatf("head of W: %0d copies to N and %0d to E still expected, expected 1 and 0",
                        model.pending(0), model.pending(1)));

        post_write(0, 20, 32'h024);                 // S, PE 1
        flush_writes();
        send_flit(0, 20, {8'hF0, 24'(trial)});
        send_flit(0, 20, {8'hF1, 24'(trial)});
        repeat (40) @(posedge clk);
        check(model.pending(2) == 0, "flits from N did not take the new route while W waits");

        model.lookup_held(3);
        for (int i = 6 + waiting; i < 12 + waiting; i++)
          send_flit(3, 20, {8'(trial), 24'(i)});
        drain_hold[0] = 0;
        wait_idle();
      end
    endtask

    // A multicast stream from W moves from N and E to E and S while the outputs drain at random.
    // E takes every flit, N a first part and S the rest, with no flit on both or neither.
    task automatic route_write_in_stream();
      int count_n;
      int count_s;
      int last_n;
      int first_s;

      post_write(0, 21, 32'h003);
      flush_writes();
      model.capture[21] = 1;
      for (int s = 0; s < 3; s++)
        drain_idle_pct[s] = 30 + 10 * s;
      for (int i = 0; i < 300; i++)
        send_flit(3, 21, {8'd21, 24'(i)});
      repeat (150) @(posedge clk);
      post_write(0, 21, 32'h006);
      flush_writes();
      wait_idle();
      for (int s = 0; s < 3; s++)
        drain_idle_pct[s] = 0;

      count_n = captured[0].size();
      count_s = captured[2].size();
      last_n = count_n > 0 ? int'(captured[0][count_n - 1].data[23:0]) : -1;
      first_s = count_s > 0 ? int'(captured[2][0].data[23:0]) : 300;
      check_captured_order(1, 21, 300, 1);
      check_captured_order(0, 21, count_n, 1);
      check_captured_order(2, 21, count_s, 1);
      check(count_n > 0 && count_s > 0 && count_n + count_s == 300 && last_n == count_n - 1 && first_s == count_n,
            $sformatf("multicast route rewrite: N has %0d flits up to %0d, S %0d from %0d", count_n, last_n, count_s, first_s));
      for (int s = 0; s < 4; s++)
        captured[s].delete();
      model.capture[21] = 0;
    endtask

    // PE 1 and PE 4 send 64 words to each other, with weights queued behind the sends.
    task automatic test_exchange();
      setup_base();
      for (int k = 0; k < 6; k++)
        set_store_base(k, 'h000);
      set_desc(1, 5, KIND_SEND, 20, 0, 0, 0);
      set_desc(4, 5, KIND_SEND, 21, 0, 0, 0);
      set_desc(1, 4, KIND_STORE, 0, 'h600, 0, 0);
      set_desc(4, 4, KIND_STORE, 0, 'h600, 0, 0);
      set_desc(1, 0, KIND_FMAC, 0, 'h080, 'h100, 16);
      set_desc(4, 0, KIND_FMAC, 0, 'h080, 'h100, 16);
      post_write(0, 20, 32'(1) << 8);
      post_write(0, 21, 32'(1) << 5);
      post_write(0, 22, 32'(1) << 5);
      post_write(0, 23, 32'(1) << 8);
      post_write(2, 21, 32'h8 | 4);
      post_write(5, 20, 32'h8 | 4);
      post_write(2, 22, 32'h8 | 5);
      post_write(5, 23, 32'h8 | 5);
      flush_writes();
      for (int k = 0; k < 6; k++)
        load_region(k, 'h000, 'h120, 1);
      wait_idle();

      // the sends go first in round 0 and behind a queue of weights in round 1
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 40 * round; i++) begin
          send_flit(pe_side[1], 13, {random_bf16(), random_bf16()});
          send_flit(pe_side[4], 16, {random_bf16(), random_bf16()});
        end
        send_flit(pe_side[1], 22, {5'd0, 11'd63, 5'd0, 11'h000});
        send_flit(pe_side[4], 23, {5'd0, 11'd63, 5'd0, 11'h040});
        for (int i = 0; i < 40; i++) begin
          send_flit(pe_side[1], 13, {random_bf16(), random_bf16()});
          send_flit(pe_side[4], 16, {random_bf16(), random_bf16()});
        end
        wait_idle();
        settle();
        readback(1, 'h600, 64);
        readback(4, 'h600, 64);
        readback(1, 'h100, 32);
        readback(4, 'h100, 32);
        wait_idle();
        set_desc(1, 4, KIND_STORE, 0, 'h600, 0, 0);
        set_desc(4, 4, KIND_STORE, 0, 'h600, 0, 0);
        flush_writes();
      end

      // a send of one word, and one ending at word 2047
      set_store_base(2, 'h7F0);
      flush_writes();
      load_region(2, 'h7F0, 16, 3);
      readback(2, 'h7FF, 1);
      readback(2, 'h7F8, 8);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);

      test_write_buffer();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask

    // Descriptors A and B walk the same pairs, B a few flits behind A, so that pairs are reused
    // at distances of about 2 to 12 weights. C adds one sum in bank group 0 every second flit on
    // pairs of its own. A and C read activations from group 0, which the head then reads in nearly
    // every cycle, so the write buffer fills with group 0 sums and drains only while weights wait
    // for room. The same stream reaches all six PEs.
    task automatic test_write_buffer();
      int lead;
      int flits[3];
      int act_b;
      int max_lead;
      int zero_pct;
      int c_pct;
      int pick;
      logic [15:0] w[2];

      post_write(0, 19, 32'h3F0);
      for (int t = 29; t < 32; t++)
        post_write(0, t, 32'h3F0);
      for (int k = 0; k < 6; k++) begin
        set_desc(k, 1, KIND_STORE, 0, 'h100, 0, 0);
        post_write(k + 1, 19, 32'h8 | 1);
        post_write(k + 1, 29, 32'h8 | 4);
        post_write(k + 1, 30, 32'h8 | 2);
        post_write(k + 1, 31, 32'h8 | 3);
      end
      flush_writes();
      for (int a = 0; a < 16; a++) begin
        send_flit(0, 19, {random_bf16(), random_bf16()});
        send_flit(0, 19, {random_bf16(), random_bf16()});
      end
      wait_idle();
      for (int k = 0; k < 6; k++)
        set_desc(k, 1, KIND_STORE, 0, 'h400, 0, 0);
      flush_writes();
      for (int a = 0; a < 'h400; a++) begin
        send_flit(0, 19, $urandom);
        send_flit(0, 19, $urandom);
      end
      wait_idle();

      for (int pass = 0; pass < 6; pass++) begin
        act_b = 'h100 + 8 + pass % 4;
        max_lead = pass % 3 + 1;
        zero_pct = (pass * 7) % 30;
        c_pct = pass == 0 ? 0 : 20 + 10 * (pass % 3);
        for (int k = 0; k < 6; k++) begin
          set_desc(k, 2, KIND_FMAC, 0, 'h100, 'h400, 2046);
          set_desc(k, 3, KIND_FMAC, 0, act_b, 'h400, 2046);
          set_desc(k, 4, KIND_FMAC, 0, 'h108, 'h600, 2046);
        end
        flush_writes();
        for (int j = 0; j < 3; j++)
          flits[j] = 0;
        while (flits[0] < 110 || flits[1] < 110) begin
          lead = flits[0] - flits[1];
          if ($urandom_range(99) < c_pct && flits[2] < 120)
            pick = 2;
          else if ((lead <= 0 || pass == 0) && flits[0] < 110)
            pick = 0;
          else if (lead >= max_lead || flits[0] >= 110)
            pick = 1;
          else
            pick = $urandom_range(1);
          for (int j = 0; j < 2; j++)
            w[j] = $urandom_range(99) < zero_pct ? 16'h0000 : random_bf16(115, 135);
          if (pick == 2) begin
            w[1] = 16'h0000;
            if (flits[2] % 2 == 1)
              w[0] = 16'h0000;
          end
          send_flit(0, 29 + (pick + 1) % 3, {w[1], w[0]});
          flits[pick]++;
        end
        wait_idle();
      end
      for (int t = 30; t < 32; t++)
        post_write(0, t, 32'h000);
      post_write(0, 19, 32'h000);
      post_write(0, 29, 32'(1) << out_side[5]);
      flush_writes();
      for (int k = 0; k < 6; k++)
        readback(k, 'h400, 'h400);
      wait_idle(40000);
    endtask

    // Operands with the values that the arithmetic rules name, on every PE.
    task automatic test_numerics();
      logic [15:0] special_bf16[$];
      logic [31:0] special_fp32[$];
      logic [63:0] act;
      logic [15:0] w0;
      logic [15:0] w1;
      logic [15:0] near_weight[64];
      logic [31:0] product;
      logic [31:0] lane_acc[4];

      special_bf16 = '{16'h7FC0, 16'h7F81, 16'hFFC0, 16'h7F80, 16'hFF80, 16'h0000, 16'h8000, 16'h0001, 16'h8040,
                       16'h3F80, 16'hBF80, 16'h3980, 16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080, 16'h1F80, 16'h2000,
                       16'h5F80, 16'h6000, 16'h3FC0, 16'hC0A0};
      special_fp32 = '{32'h7FC00000, 32'h7FA00001, 32'h7F800000, 32'hFF800000, 32'h00000000, 32'h80000000,
                       32'h00000001, 32'h807FFFFF, 32'h00800000, 32'h80800000, 32'h3F800000, 32'h3F800001,
                       32'hBF800000, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h00800001, 32'h4B800000, 32'h33800000};
      setup_base();
      for (int k = 0; k < 6; k++) begin
        for (int d = 0; d < 4; d++) begin
          set_desc(k, d, KIND_FMAC, 0, 'h010 + d, 'h100 + 'h80 * d, 2046);
          post_write(k + 1, 18 + d, 32'h8 | d);
        end
        set_store_base(k, 'h010);
      end
      // descriptor 4 adds products to accumulators that nearly cancel them
      for (int k = 0; k < 6; k++) begin
        set_desc(k, 4, KIND_FMAC, 0, 'h014, 'h300, 2046);
        post_write(k + 1, 22, 32'h8 | 4);
      end
      for (int d = 0; d < 5; d++)
        post_write(0, 18 + d, 32'h3F0);
      flush_writes();
      for (int i = 0; i < 64; i++)
        near_weight[i] = random_bf16(110, 140);

      // hand-picked activation lanes in PE 0, random specials elsewhere
      for (int k = 0; k < 6; k++) begin
        for (int d = 0; d < 4; d++) begin
          if (k == 0 && d == 0)
            act = {16'h2000, 16'h3980, 16'h3F80, 16'hBF80};
          else if (k == 0 && d == 1)
            act = {16'h7FC0, 16'h7F80, 16'h0000, 16'h0040};
          else
            for (int lane = 0; lane < 4; lane++)
              act[16 * lane +: 16] = $urandom_range(2) == 0 ? special_bf16[$urandom_range(special_bf16.size() - 1)]
                                                             : random_bf16(1, 254);
          store_word(k, act);
        end
        act = {random_bf16(100, 150), random_bf16(100, 150), random_bf16(100, 150), random_bf16(100, 150)};
        store_word(k, act);
        for (int a = 'h15; a < 'h100; a++)
          store_word(k, '0);
        for (int a = 'h100; a < 'h300; a++)
          store_word(k, {($urandom_range(2) == 0 ? special_fp32[$urandom_range(special_fp32.size() - 1)] : random_fp32(1, 254)),
                         ($urandom_range(2) == 0 ? special_fp32[$urandom_range(special_fp32.size() - 1)] : random_fp32(1, 254))});
        for (int i = 0; i < 64; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            product = fmac_lane(32'h0, near_weight[i], act[16 * lane +: 16]);
            lane_acc[lane] = {~product[31], product[30:0] + 31'($urandom_range(6)) - 31'd3};
            if ($urandom_range(3) == 0)
              lane_acc[lane][22:0] = product[22:0] ^ (23'd1 << $urandom_range(22));
          end
          store_word(k, {lane_acc[1], lane_acc[0]});
          store_word(k, {lane_acc[3], lane_acc[2]});
        end
      end
      wait_idle();

      // ties on 1.0 + 2^-24 and 1 + 2^-23 + 2^-24 in PE 0, descriptor 0
      set_store_base(0, 'h100);
      flush_writes();
      store_word(0, {32'h3F800001, 32'h3F800000});
      store_word(0, {32'h3F800001, 32'h3F800000});
      store_word(0, {32'hBF800000, 32'h3F800000});
      store_word(0, {32'h7F7FFFFF, 32'h45800001});
      wait_idle();

      for (int i = 0; i < 32; i++)
        for (int d = 0; d < 4; d++) begin
          w0 = $urandom_range(1) ? special_bf16[$urandom_range(special_bf16.size() - 1)] : random_bf16(1, 254);
          w1 = $urandom_range(1) ? special_bf16[$urandom_range(special_bf16.size() - 1)] : random_bf16(1, 254);
          if (i == 0 && d == 0) begin
            w0 = 16'h3980;
            w1 = 16'h3F80;
          end
          send_flit(d, 18 + d, {w1, w0});
        end
      for (int i = 0; i < 32; i++)
        send_flit(0, 22, {near_weight[2 * i + 1], near_weight[2 * i]});
      wait_idle();
      for (int k = 0; k < 6; k++)
        readback(k, 'h100, 'h280);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask

    // Random bases, shapes, sparsity and a mix of stores and sends over the whole memory.
    task automatic test_sparsity();
      int seed;
      real sparsity;
      int zeros;
      int weights;
      int cols[6][2];
      int pick;
      logic [15:0] w[2];

      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      sparsity = real'($urandom_range(80, 20)) / 100.0;
      setup_base();
      for (int k = 0; k < 6; k++) begin
        for (int d = 0; d < 2; d++) begin
          cols[k][d] = 2 * $urandom_range(32, 1);
          set_desc(k, d, KIND_FMAC, 0, $urandom_range('h100), $urandom_range('h17F), cols[k][d]);
          post_write(k + 1, 18 + d, 32'h8 | d);
        end
        set_desc(k, 2, KIND_STORE, 0, $urandom_range('h1F0), 0, 0);
        post_write(k + 1, 20, 32'h8 | 2);
        set_store_base(k, 'h000);
      end
      for (int d = 0; d < 3; d++)
        post_write(0, 18 + d, 32'h3F0);
      flush_writes();
      for (int k = 0; k < 6; k++)
        for (int a = 0; a < 1024; a++)
          store_word(k, a % 4 == 0 ? random_act() : random_acc());
      wait_idle(60000);

      zeros = 0;
      weights = 0;
      for (int i = 0; i < 600; i++) begin
        pick = $urandom_range(99);
        // one input feeds every PE, so that each PE sees one order
        if (pick < 80) begin
          for (int j = 0; j < 2; j++) begin
            if ($urandom_range(999) < int'(sparsity * 1000.0)) begin
              w[j] = $urandom_range(1) ? 16'h0000 : {1'($urandom), 8'h00, 7'($urandom)};
              zeros++;
            end else begin
              w[j] = random_bf16(110, 135);
            end
            weights++;
          end
          send_flit(0, 18 + (i / 4) % 2, {w[1], w[0]});
        end else if (pick < 95)
          send_flit(0, 20, $urandom);
        else begin
          pick = $urandom_range(5);
          send_flit(0, 6 + pick, {5'd0, 11'($urandom_range(15)), 5'd0, 11'($urandom_range('h3EF))});
        end
      end
      $display("random sparsity rate %0.3f (%0d of %0d weights zero)", real'(zeros) / real'(weights), zeros, weights);
      for (int s = 0; s < 4; s++)
        drain_idle_pct[s] = $urandom_range(60);
      wait_idle();
      for (int s = 0; s < 4; s++)
        drain_idle_pct[s] = 0;
      for (int k = 0; k < 6; k++)
        readback(k, 0, 1024);
      wait_idle(60000);
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
      check_link_credits();
    endtask

    // Ring addressing, statuses and forwarding, and read-only and write-only registers.
    task automatic test_ring();
      int status;
      logic [31:0] value;
      logic [31:0] other;
      ring_req r;

      setup_base();

      // statuses of unused addresses and stops
      reg_access(OP_READ, 0, 'h031, '0, status, value);
      check(status == NO_REGISTER, $sformatf("stop 0 address 031 status %0d", status));
      reg_access(OP_READ, 0, 'h100, '0, status, value);
      check(status == NO_REGISTER, $sformatf("stop 0 address 100 status %0d", status));
      reg_access(OP_READ, 3, 'h086, '0, status, value);
      check(status == NO_REGISTER, $sformatf("stop 3 address 086 status %0d", status));
      reg_access(OP_WRITE, 2, 'h043, 32'h1, status, value);
      check(status == NO_REGISTER, $sformatf("stop 2 address 043 status %0d", status));
      reg_access(OP_READ, 6, 'h140, '0, status, value);
      check(status == NO_REGISTER, $sformatf("stop 6 address 140 status %0d", status));
      for (int stop = 7; stop < 16; stop += 4) begin
        reg_access(OP_READ, stop, 'h000, '0, status, value);
        check(status == NO_REGISTER, $sformatf("stop %0d status %0d", stop, status));
      end

      // write-only registers read 0, writes to read-only ones are ignored
      reg_access(OP_READ, 0, 'h005, '0, status, value);
      check(status == OK && value == 0, $sformatf("ROUTE[5] read %08h status %0d", value, status));
      reg_access(OP_READ, 4, 'h041, '0, status, value);
      check(status == OK && value == 0, $sformatf("DESC_BASE read %08h status %0d", value, status));
      reg_access(OP_READ, 0, 'h020, '0, status, value);
      check(status == OK && value == 0, $sformatf("MBIST_CTRL read %08h status %0d", value, status));
      for (int k = 0; k < 6; k++) begin
        reg_write(k + 1, 'h080, 32'h1234);
        reg_write(k + 1, 'h081, 32'hFF);
      end
      reg_write(0, 'h022, 32'h55);
      reg_write(0, 'h02A, 32'h55);
      post_write(0, 20, 32'h3F0);
      flush_writes();
      for (int i = 0; i < 5; i++)
        send_flit(3, 20, $urandom);
      wait_idle();
      settle();
      for (int k = 0; k < 6; k++) begin
        check_pe_counters(k);
        reg_read(k + 1, 'h081, value);
        check(value == 0, $sformatf("PE %0d BIST_FAIL %02h", k, value));
      end
      reg_read(0, 'h022, value);
      check(value == 0, $sformatf("MBIST_CYCLES %0d without a run", value));
      reg_read(0, 'h02A, value);
      check(value == 0, $sformatf("MBIST_RESULT[2] %0d without a run", value));

      // CYCLE counts on in every PE, the same in all six
      reg_read(1, 'h085, value);
      ring_cycles(40);
      reg_read(1, 'h085, other);
      check(other > value && other - value < 1200, $sformatf("CYCLE went from %0d to %0d", value, other));
      for (int k = 1; k < 6; k++) begin
        reg_read(k + 1, 'h085, other);
        check(other > value && other - value < 2000, $sformatf("PE %0d CYCLE %0d against PE 0 %0d", k, other, value));
      end

      // requests for other clusters pass with the hop count decreased, header spare bits kept
      r = make_req(OP_WRITE, 0, 'h005, 32'h3FF);
      r.hop = 3;
      r.spare = 3'b101;
      ring_send(r);
      ring_wait(r);
      check(r.resp_spare == 3'b101, "spare header bits changed");
      r = make_req(OP_READ, 2, 'h085, '0);
      r.hop = 1;
      ring_send(r);
      ring_wait(r);
      r = make_req(OP_READ, 2, 'h080, '0);
      r.spare = 3'b011;
      ring_send(r);
      ring_wait(r);
      check(r.resp_spare == 3'b011 && r.status == OK, "spare header bits changed in a local read");
      // a response passes unchanged
      ring_tx_q.push_back({2'b11, 2'd2, 2'd1, 3'b000, 1'b0, 8'd0});
      ring_tx_q.push_back({2'b10, 4'd1, 12'h085});
      ring_tx_q.push_back({2'b10, 16'hDEAD});
      ring_tx_q.push_back({2'b10, 16'hBEEF});
      r = make_req(OP_READ, 1, 'h085, 32'hDEADBEEF);
      ring_pending.push_back(r);
      ring_wait(r);
      check(r.resp_op == 2 && r.status == NOT_READY && r.rdata == 32'hDEADBEEF, "a passing response was changed");
      // a packet cut short by the next header is dropped
      // (taken whole it would write ROUTE[31] with N and E from the next header). Its first
      // flits may still leave the cluster, since every stop forwards a flit before the cut shows.
      ring_lossy = 1;
      ring_tx_q.push_back({2'b11, 2'd1, 2'd0, 3'b000, 1'b0, 8'd0});
      ring_tx_q.push_back({2'b10, 4'd0, 12'h01F});
      ring_tx_q.push_back({2'b10, 16'h0000});
      r = make_req(OP_READ, 3, 'h080, '0);
      r.hop = 3;
      ring_send(r);
      ring_wait(r);
      ring_lossy = 0;
      check(r.resp_hop == 2, "request after a cut packet lost");
      send_flit(3, 31, 32'h31);
      wait_idle();
      send_flit(3, 5, 32'h5);
      wait_idle();

      // MUL_COUNT clears on write
      set_desc(1, 0, KIND_FMAC, 0, 'h000, 'h010, 4);
      set_store_base(1, 'h000);
      flush_writes();
      load_region(1, 'h000, 'h20, 1);
      for (int i = 0; i < 10; i++)
        send_flit(pe_side[1], 13, {random_bf16(), random_bf16()});
      wait_idle();
      settle();
      check_pe_counters(1);
      reg_write(2, 'h082, 32'hFFFF);
      settle();
      check_pe_counters(1);

      // LINK_STATUS follows the neighbors
      reg_read(0, 'h030, value);
      check(value[3:0] == 4'hF, $sformatf("LINK_STATUS %h with every neighbor alive", value[3:0]));
      // Flits from a side that goes down leave our buffer while it is down and must return no
      // credit, and flits routed to it must wait until it is back. The monitors check both.
      for (int s = 0; s < 4; s++) begin
        post_write(0, 21, 32'(1) << ((s + 1) % 4));
        post_write(0, 22, 32'(1) << s);
        flush_writes();
        drain_hold[(s + 1) % 4] = 1;
        for (int i = 0; i < 14; i++)
          send_flit(s, 21, {8'(s), 24'(i)});
        repeat (60) @(posedge clk);
        neighbor_down(s);
        for (int i = 0; i < 8; i++)
          send_flit((s + 2) % 4, 22, {8'(s + 2), 24'(i)});
        drain_hold[(s + 1) % 4] = 0;
        repeat (100) @(posedge clk);
        ring_cycles(20);
        reg_read(0, 'h030, value);
        check(value[3:0] == (4'hF & ~(4'(1) << s)), $sformatf("LINK_STATUS %h with %s down", value[3:0], side_name(s)));
        neighbor_up(s);
        wait_idle();
        ring_cycles(20);
        reg_read(0, 'h030, value);
        check(value[3:0] == 4'hF, $sformatf("LINK_STATUS %h with %s back", value[3:0], side_name(s)));
      end
      check_link_credits();

      // back-to-back writes and reads
      for (int t = 0; t < 24; t++)
        post_write(0, t, 32'h002);
      flush_writes();
      for (int t = 0; t < 24; t++)
        send_flit(3, t, 32'(t));
      wait_idle();
      check_link_credits();

      // a write is used by a flit routed 9 ring cycles after the packet's last flit
      for (int i = 0; i < 3; i++) begin
        r = make_req(OP_WRITE, 0, 21, 32'(1) << i);
        ring_send(r);
        while (ring_tx_q.size() > 0)
          @(posedge ring_clk);
        while (ring_edges < ring_last_flit_edge + 10)
          @(posedge ring_clk);
        model.reg_write(0, 21, 32'(1) << i);
        send_flit(3, 21, 32'h2100 + i);
        ring_wait(r);
        wait_idle();
      end

      // a read sees a count that changed 17 ring cycles earlier
      send_flit(3, 20, $urandom);
      while (send_q[3].size() > 0)
        @(posedge clk);
      repeat (10) @(posedge clk);
      ring_cycles(17);
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask


    // STATUS SNAPSHOTS IN MOTION
    // PE status words are read over the ring while their counters move, with ring_clk drifting
    // against clk at 9.96 and 10.04 ns and held at 10 ns at four phases. The specification bounds
    // only the age of a read value (a copy refreshed at least every 16 ring_clk cycles), so each
    // word must be a value that its counter held, whole, in some clk cycle from 16 ring_clk cycles
    // before the stop takes the address flit until it sends the first data flit. A fresher copy is
    // legal. The reference counts come from the send edges: with nothing else on the fabric a
    // weight reaches the multiply stage 8 cycles after its pin cycle, and a drop is allowed
    // DROP_SLACK cycles from its pin cycle, for which the specification gives no figure.
    task automatic test_snapshot();
      localparam int STREAM = 400;
      localparam int DROP_SLACK = 16;
      localparam int MARGIN = 2;                    // clk cycles around the window's ring edges
      real periods[6] = '{9.96, 10.0, 10.0, 10.0, 10.0, 10.04};
      real phases[6] = '{-1.0, 0.0, 0.31, 0.62, 0.94, -1.0};
      longint weight_cycles[$];                     // every PE's, in send order
      int weight_pe[$];
      longint mine[$];
      longint drop_pins[$];
      int flit_pe[$];
      ring_req reads[$];
      ring_req r;
      bit trace;
      int pe;
      int judged;
      longint header;
      longint low;
      longint high;
      longint now;
      longint value;
      longint least_age;
      longint sure;
      longint possible;
      longint age_low[int];
      longint age_high[int];
      bit held;
      bit aged;
      real clk_rise;
      real offset;
      real old_period;

      trace = $test$plusargs("trace_snapshot");
      clk_reset();
      setup_base();
      for (int k = 0; k < 6; k++) begin
        post_write(0, 18 + k, 32'(1) << (4 + k));
        post_write(k + 1, 18 + k, 32'h8 | 1);
        set_store_base(k, 'h008);
      end
      post_write(0, 30, 32'h3F0);
      flush_writes();
      // activations at 00A and 00B (banks 2, 3), pairs from 010 in banks 0, 1, 4 and 5
      for (int k = 0; k < 6; k++)
        load_region(k, 'h008, 'h108, 1);
      wait_idle(60000);
      judged = 0;

      for (int setting = 0; setting < 6; setting++) begin
        // RING CLOCK
        // The fall after this rise is already scheduled, so the new period and the phase step
        // take effect at the rise after next.
        @(posedge ring_clk);
        old_period = ring_period;
        ring_period = periods[setting];
        if (phases[setting] >= 0.0) begin
          clk_rise = 0.1 + clk_period / 2.0;
          offset = $realtime + old_period / 2.0 + ring_period / 2.0 - clk_rise;
          offset = offset - clk_period * $floor(offset / clk_period);
          ring_shift = phases[setting] - offset;
          if (ring_shift < 0.0)
            ring_shift += clk_period;
        end
        ring_cycles(4);
        if (phases[setting] >= 0.0) begin
          offset = $realtime - clk_rise;
          offset = offset - clk_period * $floor(offset / clk_period);
          check(offset > phases[setting] - 0.002 && offset < phases[setting] + 0.002,
                $sformatf("ring_clk rises %0.3f ns after clk, expected %0.2f ns", offset, phases[setting]));
        end
        $display("snapshot setting %0d: ring_clk %0.2f ns%s", setting, ring_period,
                 phases[setting] >= 0.0 ? $sformatf(", rising %0.2f ns after clk", phases[setting]) : ", drifting");

        // TRAFFIC ON N, READS OVER THE RING
        ring_cycle_of.delete();
        ring_cycle_log = 1;
        for (int k = 0; k < 6; k++)
          set_desc(k, 1, KIND_FMAC, 0, 'h00A, 'h010, 128);
        flush_writes();
        sent_edges.delete();
        flit_pe.delete();
        reads.delete();
        record_side = 0;
        send_idle_pct[0] = 75;
        for (int i = 0; i < STREAM; i++) begin
          if ($urandom_range(99) < 60) begin
            pe = $urandom_range(5);
            send_flit(0, 18 + pe, {16'h0000, random_bf16()});
          end else begin
            pe = -1;
            send_flit(0, 30, $urandom);
          end
          flit_pe.push_back(pe);
        end
        while (send_q[0].size() > 0) begin
          while (ring_tx_q.size() > 0 || ring_pending.size() >= 4)
            @(negedge ring_clk);
          r = make_req(OP_READ, 1 + $urandom_range(5), 'h080 + $urandom_range(5), '0);
          r.timed = 1;
          ring_send(r);
          reads.push_back(r);
        end
        foreach (reads[i])
          ring_wait(reads[i]);
        wait_idle();
        send_idle_pct[0] = 0;
        record_side = -1;
        ring_cycle_log = 0;
        check(sent_edges.size() == STREAM, $sformatf("%0d of %0d stream flits sent", sent_edges.size(), STREAM));
        if (sent_edges.size() != STREAM)
          continue;
        foreach (flit_pe[i])
          if (flit_pe[i] >= 0) begin
            weight_cycles.push_back(sent_edges[i] - e0 + 2);
            weight_pe.push_back(flit_pe[i]);
          end else begin
            drop_pins.push_back(sent_edges[i] - e0 - 5);
          end

        // JUDGE EACH READ
        age_low.delete();
        age_high.delete();
        foreach (reads[i]) begin
          r = reads[i];
          pe = r.stop - 1;
          value = longint'(r.rdata);
          check(r.status == OK, $sformatf("read of PE %0d address %03h answered status %0d", pe, r.address, r.status));
          // ring head 1 cycle, each stop 2 and the output register 1
          check(r.response_edge - r.header_edge == 15,
                $sformatf("response seen %0d ring cycles after its header was sent, expected 15",
                          r.response_edge - r.header_edge));
          if (r.status != OK)
            continue;
          header = r.header_edge + 2 + 2 * pe;      // the stop's pin register takes the header
          if (!ring_cycle_of.exists(header + 1 - 16) || !ring_cycle_of.exists(header + 3)) begin
            fail($sformatf("read of PE %0d address %03h outside the logged ring cycles", pe, r.address));
            continue;
          end
          low = ring_cycle_of[header + 1 - 16] - MARGIN;
          high = ring_cycle_of[header + 3] + MARGIN;
          now = ring_cycle_of[header + 1];
          mine.delete();
          foreach (weight_cycles[j])
            if (weight_pe[j] == pe)
              mine.push_back(weight_cycles[j]);
          held = 0;
          aged = 0;
          least_age = 0;
          case (r.address)
            'h080: begin
              sure = 0;
              possible = 0;
              foreach (drop_pins[j]) begin
                if (drop_pins[j] + DROP_SLACK < low)
                  sure++;
                if (drop_pins[j] <= high)
                  possible++;
              end
              held = value >= sure && value <= possible;
            end
            'h081: held = value == 0;
            'h082: begin
              // the count steps by one, so every count between the window's ends was held
              sure = 0;
              possible = 0;
              foreach (mine[j]) begin
                if (mine[j] < low)
                  sure++;
                if (mine[j] <= high)
                  possible++;
              end
              held = value >= sure && value <= possible;
              aged = held;
              least_age = now - (value < mine.size() && mine[value] < high ? mine[value] : high);
            end
            'h083: begin
              if (mine.size() == 0 || mine[0] >= low)
                held = value == 0;
              if (mine.size() > 0 && mine[0] <= high)
                held |= value == mine[0];
            end
            'h084: begin
              // the latest weight before the window, or one inside it
              held = value == 0 && (mine.size() == 0 || mine[0] >= low);
              foreach (mine[j])
                if (value == mine[j] && value <= high
                    && (value >= low || j + 1 == mine.size() || mine[j + 1] >= low)) begin
                  held = 1;
                  aged = 1;
                  least_age = now - (j + 1 < mine.size() && mine[j + 1] < high ? mine[j + 1] : high);
                end
            end
            default: begin
              held = value >= low && value <= high;
              aged = 1;
              least_age = now - value;
            end
          endcase
          judged++;
          check(held, $sformatf("PE %0d address %03h read %0d, held by no counter value in clk cycles %0d to %0d (read in cycle %0d)",
                                pe, r.address, value, low, high, now));
          if (aged) begin
            if (!age_low.exists(r.address) || least_age < age_low[r.address])
              age_low[r.address] = least_age;
            if (!age_high.exists(r.address) || least_age > age_high[r.address])
              age_high[r.address] = least_age;
          end
          if (trace)
            $display("snapshot PE %0d %03h = %0d, window %0d to %0d, read in %0d, least age %0d cycles",
                     pe, r.address, value, low, high, now, aged ? least_age : 0);
        end
        foreach (age_low[address])
          $display("snapshot setting %0d: address %03h at least %0d to %0d clk cycles old", setting, address,
                   age_low[address], age_high[address]);
      end
      $display("snapshot: %0d reads judged", judged);

      ring_period = 9.96;
      settle();
      for (int k = 0; k < 6; k++)
        check_pe_counters(k);
    endtask
  endclass

  // MAIN
  bench tb;

  initial begin
    model = new();
    tb = new();
    for (int s = 0; s < 4; s++)
      nb_release_offset[s] = 0;
    last_activity = 0;
    for (int s = 0; s < 4; s++)
      alive_rise[s] = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period, ring_period);

    repeat (24) @(negedge ring_clk);
    ring_rst_n_set = 1;
    repeat (3) @(negedge ring_clk);
    ring_monitor_on = 1;
    tb.release_clk_reset();

    // several tests in one run, as in +test=ring+snapshot
    for (int start = 0, stop = 0; start < test_name.len(); start = stop + 1) begin
      string name;
      for (stop = start; stop < test_name.len() && test_name[stop] != "+"; stop++);
      name = test_name.substr(start, stop - 1);
      case (name)
        "workload": tb.test_workload();
        "latency": tb.test_latency();
        "mbist": tb.test_mbist();
        "resets": tb.test_resets();
        "short_resets": tb.test_short_resets();
        "hazards": tb.test_hazards();
        "credits": tb.test_credits();
        "multicast": tb.test_multicast();
        "exchange": tb.test_exchange();
        "numerics": tb.test_numerics();
        "sparsity": tb.test_sparsity();
        "ring": tb.test_ring();
        "snapshot": tb.test_snapshot();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end
    check(tb.expected_total() == 0, "flits still expected at the end");
    if (ring_local_out > 0)
      $display("note: %0d ring packets left the cluster with the local bit set", ring_local_out);
    finish_run();
  end

endmodule
