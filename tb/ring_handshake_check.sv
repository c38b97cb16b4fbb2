// Data stability of the ring slice's two crossings (interface specification, "Ring slice"):
// a held word changes only on the side that the handshake gives it, and only in a cycle in which
// that side may load it. The crossings check of the sign-off judges the structure of these
// crossings, not the stability of their words.
//
// Bound into every pe_ring_slice. A gate-level run compiles the same bench against the netlist,
// where no pe_ring_slice is elaborated, and the binding then checks nothing.
//
// Each side is sampled on the falling edge of its clock, when the registers have settled after
// the rising edge, against the handshake state sampled on the falling edge before it: that is the
// state that the rising edge between the two saw.
module ring_handshake_check (
  input logic         clk,
  input logic         ring_clk,
  // status snapshot, clk to ring_clk
  input logic         snap_request_clk,
  input logic         snap_seen,
  input logic         snap_ready,
  input logic [151:0] snap_words,
  input logic [151:0] copy_words,
  // configuration write, ring_clk to clk
  input logic         write_busy,
  input logic         write_event,
  input logic [39:0]  cross_words,
  input logic [39:0]  cfg_words
);

  // CLK SIDE
  // The snapshot words are loaded only while a request stands unanswered (request and seen
  // differ), the configuration words only on a write toggle seen through the synchroniser.
  logic         clk_primed = 1'b0;
  logic         snap_owned;
  logic         write_taken;
  logic [151:0] snap_before;
  logic [39:0]  cfg_before;

  always @(negedge clk) begin
    if (clk_primed) begin
      if (snap_words != snap_before && !snap_owned)
        $fatal(1, "%m: status snapshot changed in clk while ring_clk may copy it (%0t ps)", $time);
      if (cfg_words != cfg_before && !write_taken)
        $fatal(1, "%m: configuration words taken in clk without a write toggle (%0t ps)", $time);
    end
    clk_primed  <= 1'b1;
    snap_owned  <= snap_request_clk ^ snap_seen;
    write_taken <= write_event;
    snap_before <= snap_words;
    cfg_before  <= cfg_words;
  end

  // RING_CLK SIDE
  // The copies are taken only once the echo has returned (snap_ready), the write's words are
  // loaded only while no write is in flight.
  logic         ring_primed = 1'b0;
  logic         copy_allowed;
  logic         write_idle;
  logic [151:0] copy_before;
  logic [39:0]  cross_before;

  always @(negedge ring_clk) begin
    if (ring_primed) begin
      if (copy_words != copy_before && !copy_allowed)
        $fatal(1, "%m: status copy taken in ring_clk before the echo returned (%0t ps)", $time);
      if (cross_words != cross_before && !write_idle)
        $fatal(1, "%m: write words changed in ring_clk while clk may take them (%0t ps)", $time);
    end
    ring_primed  <= 1'b1;
    copy_allowed <= snap_ready;
    write_idle   <= !write_busy;
    copy_before  <= copy_words;
    cross_before <= cross_words;
  end

endmodule

bind pe_ring_slice ring_handshake_check u_handshake_check (
  .clk              (clk),
  .ring_clk         (ring_clk),
  .snap_request_clk (snap_request_clk),
  .snap_seen        (snap_seen),
  .snap_ready       (snap_ready),
  .snap_words       ({snap_drop, snap_fail, snap_mul_count, snap_first, snap_last, snap_cycle}),
  .copy_words       ({copy_drop, copy_fail, copy_mul_count, copy_first, copy_last, copy_cycle}),
  .write_busy       (write_busy),
  .write_event      (write_event),
  .cross_words      ({cross_addr, cross_data}),
  .cfg_words        ({cfg_addr, cfg_wdata})
);
