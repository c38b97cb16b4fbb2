// One multiply-accumulate lane: product register, then the three adder stages.
module pe_simd_lane (
  input  logic        clk,
  input  logic [15:0] weight,
  input  logic [15:0] activation,
  input  logic [31:0] accumulator,
  output logic [31:0] sum
);

  // MULTIPLY
  logic        multiply_sign;
  logic        multiply_nan;
  logic        multiply_inf;
  logic        multiply_zero;
  logic [8:0]  multiply_exponent_sum;
  logic [11:0] multiply_partial_high;
  logic [11:0] multiply_partial_low;

  bf16_multiplier u_multiplier (
    .weight        (weight),
    .activation    (activation),
    .product_sign  (multiply_sign),
    .product_nan   (multiply_nan),
    .product_inf   (multiply_inf),
    .product_zero  (multiply_zero),
    .exponent_sum  (multiply_exponent_sum),
    .partial_high  (multiply_partial_high),
    .partial_low   (multiply_partial_low)
  );

  // PRODUCT REGISTER
  logic        product_sign;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;
  logic [8:0]  product_exponent_sum;
  logic [11:0] product_partial_high;
  logic [11:0] product_partial_low;

  always_ff @(posedge clk) begin
    product_sign <= multiply_sign;
    product_nan <= multiply_nan;
    product_inf <= multiply_inf;
    product_zero <= multiply_zero;
    product_exponent_sum <= multiply_exponent_sum;
    product_partial_high <= multiply_partial_high;
    product_partial_low <= multiply_partial_low;
  end

  // ACCUMULATE
  fp32_adder u_adder (
    .clk                  (clk),
    .product_sign         (product_sign),
    .product_nan          (product_nan),
    .product_inf          (product_inf),
    .product_zero         (product_zero),
    .product_exponent_sum (product_exponent_sum),
    .product_partial_high (product_partial_high),
    .product_partial_low  (product_partial_low),
    .accumulator          (accumulator),
    .sum                  (sum)
  );

endmodule
