// Cluster top: router, MBIST sequencer, ring head, reset control and six PE partitions.
module cluster (
  input  logic          mesh_n_rx_valid,
  input  logic [4:0]    mesh_n_rx_tag,
  input  logic [31:0]   mesh_n_rx_data,
  input  logic          mesh_n_rx_alive,
  output logic          mesh_n_rx_credit,
  output logic          mesh_n_tx_valid,
  output logic [4:0]    mesh_n_tx_tag,
  output logic [31:0]   mesh_n_tx_data,
  output logic          mesh_n_tx_alive,
  input  logic          mesh_n_tx_credit,

  input  logic          mesh_e_rx_valid,
  input  logic [4:0]    mesh_e_rx_tag,
  input  logic [31:0]   mesh_e_rx_data,
  input  logic          mesh_e_rx_alive,
  output logic          mesh_e_rx_credit,
  output logic          mesh_e_tx_valid,
  output logic [4:0]    mesh_e_tx_tag,
  output logic [31:0]   mesh_e_tx_data,
  output logic          mesh_e_tx_alive,
  input  logic          mesh_e_tx_credit,

  input  logic          mesh_s_rx_valid,
  input  logic [4:0]    mesh_s_rx_tag,
  input  logic [31:0]   mesh_s_rx_data,
  input  logic          mesh_s_rx_alive,
  output logic          mesh_s_rx_credit,
  output logic          mesh_s_tx_valid,
  output logic [4:0]    mesh_s_tx_tag,
  output logic [31:0]   mesh_s_tx_data,
  output logic          mesh_s_tx_alive,
  input  logic          mesh_s_tx_credit,

  input  logic          mesh_w_rx_valid,
  input  logic [4:0]    mesh_w_rx_tag,
  input  logic [31:0]   mesh_w_rx_data,
  input  logic          mesh_w_rx_alive,
  output logic          mesh_w_rx_credit,
  output logic          mesh_w_tx_valid,
  output logic [4:0]    mesh_w_tx_tag,
  output logic [31:0]   mesh_w_tx_data,
  output logic          mesh_w_tx_alive,
  input  logic          mesh_w_tx_credit,

  input  logic          ring_in_valid,
  input  logic          ring_in_first,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_first,
  output logic [15:0]   ring_out_data,

  input  logic          clk,
  input  logic          ring_clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic          mbist_mode,
  input  logic [105:0]  scan_in,
  output logic [105:0]  scan_out
);

  // CLOCKS
  logic clk_core;
  logic ring_clk_core;

  clock_mux u_clk_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  clock_mux u_ring_clk_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (ring_clk_core)
  );

  // RESET SYNCHRONIZERS
  logic rst_req;
  logic ring_rst_req;

  reset_sync u_rst_sync (
    .clk         (clk_core),
    .rst_n_async (rst_n),
    .rst_req     (rst_req)
  );

  reset_sync u_ring_rst_sync (
    .clk         (ring_clk_core),
    .rst_n_async (ring_rst_n),
    .rst_req     (ring_rst_req)
  );

  // RESET SEQUENCING
  logic link_stop;
  logic clk_rst;
  logic clk_run;
  logic ring_ack;
  logic clk_ready;

  reset_ctrl u_reset_ctrl (
    .clk        (clk_core),
    .rst_req    (rst_req),
    .scan_mode  (scan_mode),
    .ring_ack   (ring_ack),
    .ring_reset (ring_rst_req),
    .link_stop  (link_stop),
    .clk_rst    (clk_rst),
    .clk_run    (clk_run)
  );

  // RESET TREES
  // Three registers from the root to every consumer. The PE's third is its own
  // pin register, so the router, the sequencer and the ring head get one more
  // here and leave reset in the same cycle as the PEs. Synthesis merges equal
  // registers, so the branch flops must be kept by the flow (the attribute only
  // holds the nets).
  (* keep *) logic       rst_spine;
  (* keep *) logic [6:0] rst_branch;      // PE 0 to 5, then the spine units
  (* keep *) logic       rst_top;
  (* keep *) logic       ring_rst_spine;
  (* keep *) logic [6:0] ring_rst_branch;
  (* keep *) logic       ring_rst_top;

  always_ff @(posedge clk_core) begin
    rst_spine <= clk_rst;
    rst_branch <= {7{rst_spine}};
    rst_top <= rst_branch[6];
  end

  always_ff @(posedge ring_clk_core) begin
    ring_rst_spine <= ring_rst_req && !scan_mode;
    ring_rst_branch <= {7{ring_rst_spine}};
    ring_rst_top <= ring_rst_branch[6];
  end

  // ROUTER
  logic [5:0]       pe_in_valid;
  logic [5:0][4:0]  pe_in_tag;
  logic [5:0][31:0] pe_in_data;
  logic [5:0]       pe_in_credit;
  logic [5:0]       pe_out_valid;
  logic [5:0][4:0]  pe_out_tag;
  logic [5:0][31:0] pe_out_data;
  logic [5:0]       pe_out_credit;
  logic             route_we;
  logic [4:0]       route_addr;
  logic [9:0]       route_mask;
  logic [3:0]       link_status;

  router u_router (
    .clk            (clk_core),
    .rst            (rst_top),
    .scan_en        (scan_en),
    .link_stop      (link_stop),
    .mesh_rx_valid  ({mesh_w_rx_valid, mesh_s_rx_valid, mesh_e_rx_valid, mesh_n_rx_valid}),
    .mesh_rx_tag    ({mesh_w_rx_tag, mesh_s_rx_tag, mesh_e_rx_tag, mesh_n_rx_tag}),
    .mesh_rx_data   ({mesh_w_rx_data, mesh_s_rx_data, mesh_e_rx_data, mesh_n_rx_data}),
    .mesh_rx_alive  ({mesh_w_rx_alive, mesh_s_rx_alive, mesh_e_rx_alive, mesh_n_rx_alive}),
    .mesh_rx_credit ({mesh_w_rx_credit, mesh_s_rx_credit, mesh_e_rx_credit, mesh_n_rx_credit}),
    .mesh_tx_valid  ({mesh_w_tx_valid, mesh_s_tx_valid, mesh_e_tx_valid, mesh_n_tx_valid}),
    .mesh_tx_tag    ({mesh_w_tx_tag, mesh_s_tx_tag, mesh_e_tx_tag, mesh_n_tx_tag}),
    .mesh_tx_data   ({mesh_w_tx_data, mesh_s_tx_data, mesh_e_tx_data, mesh_n_tx_data}),
    .mesh_tx_alive  ({mesh_w_tx_alive, mesh_s_tx_alive, mesh_e_tx_alive, mesh_n_tx_alive}),
    .mesh_tx_credit ({mesh_w_tx_credit, mesh_s_tx_credit, mesh_e_tx_credit, mesh_n_tx_credit}),
    .pe_rx_valid    (pe_out_valid),
    .pe_rx_tag      (pe_out_tag),
    .pe_rx_data     (pe_out_data),
    .pe_rx_credit   (pe_out_credit),
    .pe_tx_valid    (pe_in_valid),
    .pe_tx_tag      (pe_in_tag),
    .pe_tx_data     (pe_in_data),
    .pe_tx_credit   (pe_in_credit),
    .route_we       (route_we),
    .route_addr     (route_addr),
    .route_mask     (route_mask),
    .link_status    (link_status)
  );

  // MBIST SEQUENCER
  logic            mbist_start;
  logic            mbist_valid;
  logic            mbist_write;
  logic [7:0]      mbist_addr;
  logic            mbist_invert;
  logic            mbist_compare;
  logic [5:0][7:0] mbist_fail;
  logic            mbist_busy;
  logic            mbist_done;
  logic [15:0]     mbist_cycles;
  logic [5:0][7:0] mbist_result;

  mbist_sequencer u_mbist_sequencer (
    .clk           (clk_core),
    .rst           (rst_top),
    .mbist_mode    (mbist_mode),
    .start         (mbist_start),
    .mbist_valid   (mbist_valid),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_invert  (mbist_invert),
    .mbist_compare (mbist_compare),
    .mbist_fail    (mbist_fail),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .cycles        (mbist_cycles),
    .result        (mbist_result)
  );

  // RING
  logic [6:0]       stop_valid;       // into stop k
  logic [6:0]       stop_first;
  logic [6:0][15:0] stop_data;

  ring_head u_ring_head (
    .ring_clk       (ring_clk_core),
    .ring_rst       (ring_rst_top),
    .clk            (clk_core),
    .rst            (rst_top),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (stop_valid[0]),
    .ring_out_first (stop_first[0]),
    .ring_out_data  (stop_data[0]),
    .clk_run        (clk_run),
    .ring_ack       (ring_ack),
    .clk_ready      (clk_ready),
    .route_we       (route_we),
    .route_addr     (route_addr),
    .route_mask     (route_mask),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_cycles   (mbist_cycles),
    .mbist_result   (mbist_result),
    .link_status    (link_status)
  );

  // PE PARTITIONS
  pe u_pe_0 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[0]),
    .ring_rst       (ring_rst_branch[0]),
    .pe_index       (3'd0),
    .fab_in_valid   (pe_in_valid[0]),
    .fab_in_tag     (pe_in_tag[0]),
    .fab_in_data    (pe_in_data[0]),
    .fab_in_credit  (pe_in_credit[0]),
    .fab_out_valid  (pe_out_valid[0]),
    .fab_out_tag    (pe_out_tag[0]),
    .fab_out_data   (pe_out_data[0]),
    .fab_out_credit (pe_out_credit[0]),
    .ring_in_valid  (stop_valid[0]),
    .ring_in_first  (stop_first[0]),
    .ring_in_data   (stop_data[0]),
    .ring_out_valid (stop_valid[1]),
    .ring_out_first (stop_first[1]),
    .ring_out_data  (stop_data[1]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  pe u_pe_1 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[1]),
    .ring_rst       (ring_rst_branch[1]),
    .pe_index       (3'd1),
    .fab_in_valid   (pe_in_valid[1]),
    .fab_in_tag     (pe_in_tag[1]),
    .fab_in_data    (pe_in_data[1]),
    .fab_in_credit  (pe_in_credit[1]),
    .fab_out_valid  (pe_out_valid[1]),
    .fab_out_tag    (pe_out_tag[1]),
    .fab_out_data   (pe_out_data[1]),
    .fab_out_credit (pe_out_credit[1]),
    .ring_in_valid  (stop_valid[1]),
    .ring_in_first  (stop_first[1]),
    .ring_in_data   (stop_data[1]),
    .ring_out_valid (stop_valid[2]),
    .ring_out_first (stop_first[2]),
    .ring_out_data  (stop_data[2]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  pe u_pe_2 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[2]),
    .ring_rst       (ring_rst_branch[2]),
    .pe_index       (3'd2),
    .fab_in_valid   (pe_in_valid[2]),
    .fab_in_tag     (pe_in_tag[2]),
    .fab_in_data    (pe_in_data[2]),
    .fab_in_credit  (pe_in_credit[2]),
    .fab_out_valid  (pe_out_valid[2]),
    .fab_out_tag    (pe_out_tag[2]),
    .fab_out_data   (pe_out_data[2]),
    .fab_out_credit (pe_out_credit[2]),
    .ring_in_valid  (stop_valid[2]),
    .ring_in_first  (stop_first[2]),
    .ring_in_data   (stop_data[2]),
    .ring_out_valid (stop_valid[3]),
    .ring_out_first (stop_first[3]),
    .ring_out_data  (stop_data[3]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  pe u_pe_3 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[3]),
    .ring_rst       (ring_rst_branch[3]),
    .pe_index       (3'd3),
    .fab_in_valid   (pe_in_valid[3]),
    .fab_in_tag     (pe_in_tag[3]),
    .fab_in_data    (pe_in_data[3]),
    .fab_in_credit  (pe_in_credit[3]),
    .fab_out_valid  (pe_out_valid[3]),
    .fab_out_tag    (pe_out_tag[3]),
    .fab_out_data   (pe_out_data[3]),
    .fab_out_credit (pe_out_credit[3]),
    .ring_in_valid  (stop_valid[3]),
    .ring_in_first  (stop_first[3]),
    .ring_in_data   (stop_data[3]),
    .ring_out_valid (stop_valid[4]),
    .ring_out_first (stop_first[4]),
    .ring_out_data  (stop_data[4]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  pe u_pe_4 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[4]),
    .ring_rst       (ring_rst_branch[4]),
    .pe_index       (3'd4),
    .fab_in_valid   (pe_in_valid[4]),
    .fab_in_tag     (pe_in_tag[4]),
    .fab_in_data    (pe_in_data[4]),
    .fab_in_credit  (pe_in_credit[4]),
    .fab_out_valid  (pe_out_valid[4]),
    .fab_out_tag    (pe_out_tag[4]),
    .fab_out_data   (pe_out_data[4]),
    .fab_out_credit (pe_out_credit[4]),
    .ring_in_valid  (stop_valid[4]),
    .ring_in_first  (stop_first[4]),
    .ring_in_data   (stop_data[4]),
    .ring_out_valid (stop_valid[5]),
    .ring_out_first (stop_first[5]),
    .ring_out_data  (stop_data[5]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64])
  );

  pe u_pe_5 (
    .clk            (clk_core),
    .ring_clk       (ring_clk_core),
    .rst            (rst_branch[5]),
    .ring_rst       (ring_rst_branch[5]),
    .pe_index       (3'd5),
    .fab_in_valid   (pe_in_valid[5]),
    .fab_in_tag     (pe_in_tag[5]),
    .fab_in_data    (pe_in_data[5]),
    .fab_in_credit  (pe_in_credit[5]),
    .fab_out_valid  (pe_out_valid[5]),
    .fab_out_tag    (pe_out_tag[5]),
    .fab_out_data   (pe_out_data[5]),
    .fab_out_credit (pe_out_credit[5]),
    .ring_in_valid  (stop_valid[5]),
    .ring_in_first  (stop_first[5]),
    .ring_in_data   (stop_data[5]),
    .ring_out_valid (stop_valid[6]),
    .ring_out_first (stop_first[6]),
    .ring_out_data  (stop_data[6]),
    .clk_ready      (clk_ready),
    .mbist_en       (mbist_mode),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_compare  (mbist_compare),
    .mbist_fail     (mbist_fail[5]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80])
  );

  // RING OUTPUT STAGE
  always_ff @(posedge ring_clk_core) begin
    if (ring_rst_top) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= stop_valid[6];
    end
  end

  always_ff @(posedge ring_clk_core) begin
    ring_out_first <= stop_first[6];
    ring_out_data <= stop_first[6] ? (stop_data[6] & ~16'h0100) : stop_data[6];
  end

  // top chains are stitched in the netlist
  assign scan_out[105:96] = '0;

endmodule
