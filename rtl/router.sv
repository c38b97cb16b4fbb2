// Ten-port fabric router with a ring-written route table (ports 0 N, 1 E, 2 S, 3 W, 4 to 9 PE 0 to 5).
module router (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            link_stop,

  input  logic [3:0]       mesh_rx_valid,
  input  logic [3:0][4:0]  mesh_rx_tag,
  input  logic [3:0][31:0] mesh_rx_data,
  input  logic [3:0]       mesh_rx_alive,
  output logic [3:0]       mesh_rx_credit,
  output logic [3:0]       mesh_tx_valid,
  output logic [3:0][4:0]  mesh_tx_tag,
  output logic [3:0][31:0] mesh_tx_data,
  output logic [3:0]       mesh_tx_alive,
  input  logic [3:0]       mesh_tx_credit,

  input  logic [5:0]       pe_rx_valid,        // from fab_out of each PE
  input  logic [5:0][4:0]  pe_rx_tag,
  input  logic [5:0][31:0] pe_rx_data,
  output logic [5:0]       pe_rx_credit,
  output logic [5:0]       pe_tx_valid,        // to fab_in of each PE
  output logic [5:0][4:0]  pe_tx_tag,
  output logic [5:0][31:0] pe_tx_data,
  input  logic [5:0]       pe_tx_credit,

  input  logic             route_we,
  input  logic [4:0]       route_addr,
  input  logic [9:0]       route_mask,

  output logic [3:0]       link_status
);

  // ROUTE TABLE
  logic [9:0] route_table [32];
  logic       table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (route_we || rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      for (int t = 0; t < 32; t++) begin
        route_table[t] <= 10'd0;
      end
    end else if (route_we) begin
      route_table[route_addr] <= route_mask;
    end
  end

  // INPUTS
  logic [9:0]            in_valid;
  logic [9:0][4:0]       in_tag;
  logic [9:0][31:0]      in_data;
  logic [9:0]            in_alive;
  logic [9:0]            in_credit;
  logic [9:0]            sender_alive;
  logic [9:0]            own_alive;
  logic [9:0][4:0]       lookup_tag;
  logic [9:0][9:0]       request;       // [input][output]
  logic [9:0][36:0]      head_flit;
  logic [9:0][9:0]       grant;         // [output][input]
  logic [9:0][9:0]       grant_by_input;

  assign in_valid = {pe_rx_valid, mesh_rx_valid};
  assign in_tag = {pe_rx_tag, mesh_rx_tag};
  assign in_data = {pe_rx_data, mesh_rx_data};
  assign in_alive = {6'h3F, mesh_rx_alive};
  assign own_alive = {6'h3F, mesh_tx_alive};

  for (genvar i = 0; i < 10; i++) begin : g_input
    router_input #(
      .MESH (i < 4)
    ) u_input (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .pin_valid    (in_valid[i]),
      .pin_tag      (in_tag[i]),
      .pin_data     (in_data[i]),
      .pin_alive    (in_alive[i]),
      .credit       (in_credit[i]),
      .own_alive    (own_alive[i]),
      .sender_alive (sender_alive[i]),
      .lookup_tag   (lookup_tag[i]),
      .lookup_mask  (route_table[lookup_tag[i]]),
      .request      (request[i]),
      .head_flit    (head_flit[i]),
      .grant        (grant_by_input[i])
    );

    for (genvar o = 0; o < 10; o++) begin : g_transpose
      assign grant_by_input[i][o] = grant[o][i];
    end
  end

  assign mesh_rx_credit = in_credit[3:0];
  assign pe_rx_credit = in_credit[9:4];
  assign link_status = sender_alive[3:0];

  // OUTPUTS
  logic [9:0]       out_valid;
  logic [9:0][4:0]  out_tag;
  logic [9:0][31:0] out_data;
  logic [9:0]       out_alive;
  logic [9:0]       out_credit;

  assign out_credit = {pe_tx_credit, mesh_tx_credit};

  for (genvar o = 0; o < 10; o++) begin : g_output
    logic [9:0] column;

    for (genvar i = 0; i < 10; i++) begin : g_column
      assign column[i] = request[i][o];
    end

    router_output #(
      .MESH    (o < 4),
      .CREDITS ((o < 4) ? 0 : 8)
    ) u_output (
      .clk            (clk),
      .rst            (rst),
      .link_stop      (link_stop),
      .receiver_alive (sender_alive[o]),
      .request        (column),
      .flit           (head_flit),
      .grant          (grant[o]),
      .out_valid      (out_valid[o]),
      .out_tag        (out_tag[o]),
      .out_data       (out_data[o]),
      .out_alive      (out_alive[o]),
      .pin_credit     (out_credit[o])
    );
  end

  assign mesh_tx_valid = out_valid[3:0];
  assign mesh_tx_tag = out_tag[3:0];
  assign mesh_tx_data = out_data[3:0];
  assign mesh_tx_alive = out_alive[3:0];
  assign pe_tx_valid = out_valid[9:4];
  assign pe_tx_tag = out_tag[9:4];
  assign pe_tx_data = out_data[9:4];

endmodule
