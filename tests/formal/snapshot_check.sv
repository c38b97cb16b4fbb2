// Data stability of the ring slice's status snapshot across the clk to ring_clk handshake.
module snapshot_check (
  input logic         step, clk, ring_clk, ring_rst,
  input logic         snap_request, request_meta, snap_request_clk,
  input logic         snap_seen, echo_meta, snap_echo,
  input logic [151:0] held_words,
  input logic [151:0] copy_words
);

  // Every register here is clocked by the global step (formalff -clk2ff in
  // ring_slice.sby), so it holds the value of the previous step.
  logic         first = 1'b1;
  logic         clk_past;
  logic         ring_clk_past;
  logic         ring_rst_past;
  logic         seen_past;
  logic         request_past;
  logic         ready_past;
  logic [151:0] words_past;
  logic         held = 1'b0;             // snapshot taken, not yet copied
  logic [151:0] shadow;                  // the words as taken
  logic         asked = 1'b0;            // request toggled, no snapshot taken yet
  logic [151:0] copy_expected;
  logic         copy_done = 1'b0;
  logic [4:0]   reset_ring_edges = 5'd0; // ring_clk edges that saw ring_rst, up to 16
  logic [1:0]   reset_clk_edges = 2'd0;  // clk edges since snap_request went low, up to 3
  logic [1:0]   reset_echo_edges = 2'd0; // ring_clk edges since snap_seen went low, up to 2
  logic         clk_since_ring = 1'b0;   // clk rose after the last ring_clk edge
  logic         reset_after_copy = 1'b0; // a ring reset came after a copy

  // EVENTS
  // Nothing counts as an edge in the first step, whose past is unknown.
  logic clk_rise;
  logic ring_rise;
  logic ready;
  logic take;
  logic copy;
  logic request_toggle;

  assign clk_rise       = ~first & clk & ~clk_past;
  assign ring_rise      = ~first & ring_clk & ~ring_clk_past;
  assign ready          = (snap_request == snap_echo) & ~ring_rst;
  assign take           = clk_rise & (snap_seen != seen_past);
  assign copy           = ring_rise & ready_past;
  assign request_toggle = ring_rise & ~ring_rst_past & (snap_request != request_past);

  // HANDSHAKE STATE
  logic         held_now;
  logic [151:0] shadow_now;
  logic         asked_now;

  assign held_now   = take | (held & ~copy);
  assign shadow_now = take ? held_words : shadow;
  assign asked_now  = ~ring_rst & (request_toggle | (asked & ~take));

  // RING RESET PROGRESS
  logic [4:0] reset_ring_edges_now;
  logic [1:0] reset_clk_edges_now;
  logic [1:0] reset_echo_edges_now;
  logic       clk_since_ring_now;

  always_comb begin
    reset_ring_edges_now = reset_ring_edges;
    reset_clk_edges_now  = reset_clk_edges;
    reset_echo_edges_now = reset_echo_edges;
    if (ring_rise && ring_rst_past && reset_ring_edges != 5'd16) begin
      reset_ring_edges_now = reset_ring_edges + 5'd1;
    end
    if (clk_rise && reset_ring_edges != 5'd0 && reset_clk_edges != 2'd3) begin
      reset_clk_edges_now = reset_clk_edges + 2'd1;
    end
    if (ring_rise && reset_clk_edges == 2'd3 && reset_echo_edges != 2'd2) begin
      reset_echo_edges_now = reset_echo_edges + 2'd1;
    end
    if (!ring_rst) begin
      reset_ring_edges_now = 5'd0;
      reset_clk_edges_now  = 2'd0;
      reset_echo_edges_now = 2'd0;
    end
  end

  assign clk_since_ring_now = (clk_rise | clk_since_ring) & ~ring_rise;

  always_ff @(posedge step) begin
    first            <= 1'b0;
    clk_past         <= clk;
    ring_clk_past    <= ring_clk;
    ring_rst_past    <= ring_rst;
    seen_past        <= snap_seen;
    request_past     <= snap_request;
    ready_past       <= ready;
    words_past       <= held_words;
    held             <= held_now;
    shadow           <= shadow_now;
    asked            <= asked_now;
    reset_ring_edges <= reset_ring_edges_now;
    reset_clk_edges  <= reset_clk_edges_now;
    reset_echo_edges <= reset_echo_edges_now;
    clk_since_ring   <= clk_since_ring_now;
    if (ring_rst && copy_done) begin
      reset_after_copy <= 1'b1;
    end
    if (copy) begin
      copy_expected <= words_past;
      copy_done     <= 1'b1;
    end
  end

  // RING RESET
  // ring_rst is a ring_clk register in the PE and is asserted at power-up.
  // It is held for at least 16 ring_clk cycles, and clk, eight times faster,
  // rises at least once in each of them. Outside a ring reset the clocks are
  // free in phase and ratio.
  always_comb begin
    if (first) begin
      assume (ring_rst);
    end else begin
      assume (ring_rst == ring_rst_past || ring_rise);
      assume (ring_rst || !ring_rst_past || reset_ring_edges == 5'd16);
      assume (!(ring_rise && ring_rst_past && !clk_since_ring));
    end
  end

  // HANDSHAKE PROPERTIES
  always_comb begin
    if (!first) begin
      held_stable:     assert (ring_rst || !held || held_words == shadow);
      take_on_request: assert (ring_rst || !take || asked);
      copy_not_taken:  assert (!(copy && take));
      load_on_take:    assert (!held_now || held_words == shadow_now);
      copy_on_echo:    assert (!copy_done || copy_words == (copy ? words_past : copy_expected));
    end
  end

  // INDUCTION INVARIANTS
  // One toggle at most travels round the loop request, synchronizer, seen,
  // synchronizer, echo. In a ring reset the loop drains to 0 in order.
  logic [5:0] loop;
  logic [4:0] loop_steps;

  assign loop       = {snap_request, request_meta, snap_request_clk, snap_seen, echo_meta, snap_echo};
  assign loop_steps = loop[5:1] ^ loop[4:0];

  always_comb begin
    if (!first) begin
      reset_counts: assert (reset_ring_edges <= 5'd16 && reset_echo_edges != 2'd3);
      if (!ring_rst) begin
        one_toggle:    assert ((loop_steps & (loop_steps - 5'd1)) == 5'd0);
        asked_open:    assert (asked_now == (snap_request != snap_seen));
        held_answered: assert (!held_now || snap_request == snap_seen);
      end else begin
        reset_order:   assert ((reset_clk_edges == 2'd0 || reset_ring_edges != 5'd0)
                               && (reset_echo_edges == 2'd0 || reset_clk_edges == 2'd3));
        drain_request: assert (reset_ring_edges == 5'd0 || snap_request == 1'b0);
        drain_meta:    assert (request_meta == 1'b0 || reset_clk_edges == 2'd0);
        drain_sync:    assert (snap_request_clk == 1'b0 || reset_clk_edges < 2'd2);
        drain_seen:    assert (snap_seen == 1'b0 || reset_clk_edges < 2'd3);
        drain_echo:    assert (echo_meta == 1'b0 || reset_echo_edges == 2'd0);
        drain_done:    assert (snap_echo == 1'b0 || reset_echo_edges < 2'd2);
        clk_pace:      assert (reset_ring_edges == 5'd0
                               || {3'd0, reset_clk_edges} >= (reset_ring_edges > 5'd3 ? 5'd3
                                                              : reset_ring_edges - 5'd1 + {4'd0, clk_since_ring}));
        echo_pace:     assert (reset_ring_edges < 5'd5
                               || {3'd0, reset_echo_edges} >= (reset_ring_edges > 5'd5 ? 5'd2
                                                               : reset_ring_edges - 5'd4));
      end
    end
  end

  // REACHABILITY
  always_comb begin
    if (!first) begin
      copy_of_new_words: cover (copy && copy_done && held && words_past != copy_expected);
      copy_after_reset:  cover (copy && reset_after_copy && words_past != copy_expected);
    end
  end

endmodule
