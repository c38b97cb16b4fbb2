// BF16 multiply, FP32 accumulate datapath of the PE, one lane per activation value.
module pe_simd #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mul_valid,
  input  logic [15:0]           mul_weight,
  input  logic [16*LANES-1:0]   mul_act,
  input  logic [32*LANES-1:0]   add_acc,
  output logic                  res_valid,
  output logic [32*LANES-1:0]   res_sum
);

  // VALID PIPELINE
  logic product_valid;
  logic align_valid;
  logic add_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      align_valid <= 1'b0;
      add_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid;
      align_valid <= product_valid;
      add_valid <= align_valid;
      res_valid <= add_valid;
    end
  end

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pe_simd_lane u_lane (
      .clk         (clk),
      .weight      (mul_weight),
      .activation  (mul_act[16*k+15:16*k]),
      .accumulator (add_acc[32*k+31:32*k]),
      .sum         (res_sum[32*k+31:32*k])
    );
  end

endmodule
