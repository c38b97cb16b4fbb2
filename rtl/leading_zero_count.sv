// Leading zero count of a 32-bit word as a balanced tree.
module leading_zero_count (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  logic [15:0]      pair_zero;
  logic [15:0][0:0] pair_count;
  logic [7:0]       quad_zero;
  logic [7:0][1:0]  quad_count;
  logic [3:0]       octet_zero;
  logic [3:0][2:0]  octet_count;
  logic [1:0]       half_zero;
  logic [1:0][3:0]  half_count;

  // PAIRS
  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign pair_zero[i] = ~value[2*i+1] & ~value[2*i];
    assign pair_count[i] = ~value[2*i+1];
  end

  // QUADS
  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign quad_zero[i] = pair_zero[2*i+1] & pair_zero[2*i];
    assign quad_count[i] = pair_zero[2*i+1] ? {1'b1, pair_count[2*i]} : {1'b0, pair_count[2*i+1]};
  end

  // OCTETS
  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign octet_zero[i] = quad_zero[2*i+1] & quad_zero[2*i];
    assign octet_count[i] = quad_zero[2*i+1] ? {1'b1, quad_count[2*i]} : {1'b0, quad_count[2*i+1]};
  end

  // HALVES
  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_zero[i] = octet_zero[2*i+1] & octet_zero[2*i];
    assign half_count[i] = octet_zero[2*i+1] ? {1'b1, octet_count[2*i]} : {1'b0, octet_count[2*i+1]};
  end

  // WORD
  assign zero = half_zero[1] & half_zero[0];
  assign count = half_zero[1] ? {1'b1, half_count[0]} : {1'b0, half_count[1]};

endmodule
