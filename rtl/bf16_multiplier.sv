// Exact product of a BF16 weight and a BF16 activation, left as two partial products.
module bf16_multiplier (
  input  logic [15:0] weight,
  input  logic [15:0] activation,
  output logic        product_sign,
  output logic        product_nan,
  output logic        product_inf,
  output logic        product_zero,
  output logic [8:0]  exponent_sum,   // sum of the biased exponents
  output logic [11:0] partial_high,   // weight times activation significand bits 7:4
  output logic [11:0] partial_low     // weight times activation significand bits 3:0
);

  logic [7:0] weight_exponent;
  logic       weight_special;
  logic       weight_nan;
  logic       weight_inf;
  logic [7:0] weight_significand;
  logic [7:0] activation_exponent;
  logic       activation_special;
  logic       activation_nan;
  logic       activation_inf;
  logic       activation_zero;
  logic [7:0] activation_significand;

  // OPERAND CLASSES
  assign weight_exponent = weight[14:7];
  assign weight_special = &weight_exponent;
  assign weight_nan = weight_special & (|weight[6:0]);
  assign weight_inf = weight_special & ~(|weight[6:0]);
  assign weight_significand = {1'b1, weight[6:0]};

  assign activation_exponent = activation[14:7];
  assign activation_special = &activation_exponent;
  assign activation_nan = activation_special & (|activation[6:0]);
  assign activation_inf = activation_special & ~(|activation[6:0]);
  assign activation_zero = ~(|activation_exponent);
  assign activation_significand = {1'b1, activation[6:0]};

  // SPECIAL PRODUCTS
  // The filter never passes a zero or subnormal weight, so only the activation can be zero.
  assign product_sign = weight[15] ^ activation[15];
  assign product_nan = weight_nan | activation_nan | (weight_inf & activation_zero);
  assign product_inf = weight_inf | activation_inf;
  assign product_zero = activation_zero;

  // EXPONENT AND PARTIAL PRODUCTS
  // The two halves are added after the product register, because the multiply shares its cycle
  // with the read crossbar. The adder stage has time for it while the accumulator is forwarded.
  assign exponent_sum = {1'b0, weight_exponent} + {1'b0, activation_exponent};
  assign partial_high = {4'd0, weight_significand} * {8'd0, activation_significand[7:4]};
  assign partial_low = {4'd0, weight_significand} * {8'd0, activation_significand[3:0]};

endmodule
