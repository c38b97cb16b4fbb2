// Formal wrapper around the PE's ring slice, with the snapshot handshake observed from inside.
module ring_slice_formal (
  input logic        step,                // checker clock, replaced by the global step
  input logic        clk,
  input logic        ring_clk,
  input logic        rst,
  input logic        ring_rst,
  input logic        clk_ready,
  input logic        ring_in_valid,
  input logic        ring_in_first,
  input logic [15:0] ring_in_data,
  input logic        drop_pulse,
  input logic        mul_pulse,
  input logic [7:0]  bist_fail
);

  pe_ring_slice slice (
    .*,
    .pe_index       (3'd0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .cfg_we         (),
    .cfg_addr       (),
    .cfg_wdata      ()
  );

  snapshot_check check (
    .step             (step),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .snap_request     (slice.snap_request),
    .request_meta     (slice.u_snap_request_sync.meta),
    .snap_request_clk (slice.snap_request_clk),
    .snap_seen        (slice.snap_seen),
    .echo_meta        (slice.u_snap_echo_sync.meta),
    .snap_echo        (slice.snap_echo),
    .held_words       ({slice.snap_drop, slice.snap_fail, slice.snap_mul_count,
                        slice.snap_first, slice.snap_last, slice.snap_cycle}),
    .copy_words       ({slice.copy_drop, slice.copy_fail, slice.copy_mul_count,
                        slice.copy_first, slice.copy_last, slice.copy_cycle})
  );

endmodule
