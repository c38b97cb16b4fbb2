// Sequencing of the clk domain reset: link stop, ring handshake, internal reset and release.
module reset_ctrl (
  input  logic clk,
  input  logic rst_req,          // from reset_sync
  input  logic scan_mode,
  input  logic ring_ack,         // ring_clk domain
  input  logic ring_reset,       // ring_clk domain, ring_rst_n synchronised
  output logic link_stop,
  output logic clk_rst,          // root of the reset tree
  output logic clk_run           // clk logic running and taking ring writes
);

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    HALT  = 2'd2,
    SPARE = 2'd3
  } state_e;

  state_e     state;
  state_e     state_next;
  logic       request;
  logic       ack;
  logic       ring_down;
  logic       ack_low_seen;      // the ring side has seen clk_run high since the last reset
  logic [7:0] drain;             // request or drain in each of the last eight cycles
  logic       drained;
  logic       drain_done;        // a drain finished in this DRAIN, held after a short request
  logic [2:0] settle;

  assign request = rst_req && !scan_mode;

  sync_2ff #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk (clk),
    .d   ({ring_ack, ring_reset}),
    .q   ({ack, ring_down})
  );

  // DRAIN
  // Eight cycles of drain: a cycle counts while the request is held or the controller
  // is draining, so that a request shorter than the drain still completes it. A shift
  // register, not a counter, so that eight cycles of request give a known value
  // whatever the flops held at power-up.
  always_ff @(posedge clk) begin
    drain <= {drain[6:0], request || (state == DRAIN)};
  end

  assign drained = &drain;

  // STATE
  // With the ring in reset the acknowledge is not waited for, and the state follows
  // from the request and the drain alone. The controller has no reset of its own, so
  // this is also what brings it to a known state at power-up.
  always_comb begin
    case (state)
      RUN:     state_next = request ? DRAIN : RUN;
      DRAIN:   state_next = ((drained || drain_done) && (ring_down || (ack_low_seen && ack))) ? HALT : DRAIN;
      default: state_next = request ? HALT : RUN;
    endcase
    if (request && ring_down) begin
      state_next = drained ? HALT : DRAIN;
    end
    if (scan_mode) begin
      state_next = RUN;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    drain_done <= (state_next == DRAIN) && (drained || drain_done);
  end

  always_ff @(posedge clk) begin
    if (state_next == HALT) begin
      ack_low_seen <= 1'b0;
    end else if (!ack) begin
      ack_low_seen <= 1'b1;
    end
  end

  // OUTPUTS
  // The links stay stopped until the internal reset has passed the tree, because a reset
  // shorter than the ring handshake would otherwise let the alive bits rise ahead of it.
  assign link_stop = request || (state != RUN) || !settle[2];

  always_ff @(posedge clk) begin
    settle <= {settle[1:0], state_next == RUN};
    clk_rst <= (state_next == HALT);
  end

  // clk_run rises with the end of the PE reset. During a drain it stays high until
  // the ring side has seen it high once, so that a stale acknowledge from the last
  // reset is never taken.
  always_ff @(posedge clk) begin
    clk_run <= ((state_next == RUN) && settle[2]) || ((state_next == DRAIN) && !ack_low_seen);
  end

endmodule
