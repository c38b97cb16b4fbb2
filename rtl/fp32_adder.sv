// FP32 sum of an accumulator and an exact BF16 product, rounded once to nearest even.
module fp32_adder (
  input  logic        clk,
  input  logic        product_sign,
  input  logic        product_nan,
  input  logic        product_inf,
  input  logic        product_zero,
  input  logic [8:0]  product_exponent_sum,
  input  logic [11:0] product_partial_high,
  input  logic [11:0] product_partial_low,
  input  logic [31:0] accumulator,
  output logic [31:0] sum
);

  // PRODUCT SIGNIFICAND
  logic [15:0] product_significand;
  logic        product_carry;
  logic [22:0] product_fraction;

  assign product_significand = {product_partial_high, 4'd0} + {4'd0, product_partial_low};
  assign product_carry = product_significand[15];
  assign product_fraction = product_carry ? {product_significand[14:0], 8'd0} : {product_significand[13:0], 9'd0};

  // PRODUCT RANGE
  // Both exponent candidates are formed ahead of the significand carry that picks one.
  logic       product_underflow_plain;
  logic       product_underflow_carry;
  logic       product_overflow_plain;
  logic       product_overflow_carry;
  logic [7:0] product_exponent_plain;
  logic [7:0] product_exponent_carry;
  logic       product_underflow;
  logic       product_overflow;
  logic [7:0] product_exponent;

  assign product_underflow_plain = product_exponent_sum < 9'd128;
  assign product_underflow_carry = product_exponent_sum < 9'd127;
  assign product_overflow_plain = product_exponent_sum >= 9'd382;
  assign product_overflow_carry = product_exponent_sum >= 9'd381;
  assign product_exponent_plain = product_exponent_sum[7:0] - 8'd127;
  assign product_exponent_carry = product_exponent_sum[7:0] - 8'd126;
  assign product_underflow = product_carry ? product_underflow_carry : product_underflow_plain;
  assign product_overflow = product_carry ? product_overflow_carry : product_overflow_plain;
  assign product_exponent = product_carry ? product_exponent_carry : product_exponent_plain;

  // PRODUCT CLASSES
  logic        product_is_inf;
  logic        product_is_zero;
  logic [7:0]  product_exponent_used;
  logic [22:0] product_fraction_used;
  logic [23:0] product_significand_used;

  assign product_is_inf = ~product_nan & (product_inf | product_overflow);
  assign product_is_zero = ~product_nan & ~product_inf & (product_zero | product_underflow);
  assign product_exponent_used = product_is_zero ? 8'd0 : product_exponent;
  assign product_fraction_used = product_is_zero ? 23'd0 : product_fraction;
  assign product_significand_used = {~product_is_zero, product_fraction_used};

  // ACCUMULATOR CLASSES
  logic        accumulator_sign;
  logic [7:0]  accumulator_exponent;
  logic        accumulator_zero;
  logic        accumulator_special;
  logic        accumulator_nan;
  logic        accumulator_inf;
  logic [23:0] accumulator_significand;

  assign accumulator_sign = accumulator[31];
  assign accumulator_exponent = accumulator[30:23];
  assign accumulator_zero = ~(|accumulator_exponent);
  assign accumulator_special = &accumulator_exponent;
  assign accumulator_nan = accumulator_special & (|accumulator[22:0]);
  assign accumulator_inf = accumulator_special & ~(|accumulator[22:0]);
  assign accumulator_significand = accumulator_zero ? 24'd0 : {1'b1, accumulator[22:0]};

  // SPECIAL RESULTS
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign special_nan = product_nan | accumulator_nan | (product_is_inf & accumulator_inf & (product_sign ^ accumulator_sign));
  assign special_inf = product_is_inf | accumulator_inf;
  assign special_sign = accumulator_inf ? accumulator_sign : product_sign;

  // OPERAND ORDER
  // Operands are swapped on the exponents alone. With equal exponents the product may be the
  // larger one, and the next stage then subtracts the other way round.
  logic [8:0] accumulator_lead;
  logic [7:0] product_lead;
  logic       accumulator_first;
  logic [4:0] accumulator_lead_shift;
  logic [4:0] product_lead_shift;
  logic       exponent_equal;
  logic       product_fraction_larger;
  logic       product_larger;
  logic       subtract;

  assign accumulator_lead = {1'b0, accumulator_exponent} - {1'b0, product_exponent_used};
  assign product_lead = product_exponent_used - accumulator_exponent;
  assign accumulator_first = ~accumulator_lead[8];
  assign accumulator_lead_shift = (|accumulator_lead[7:5]) ? 5'd31 : accumulator_lead[4:0];
  assign product_lead_shift = (|product_lead[7:5]) ? 5'd31 : product_lead[4:0];
  assign exponent_equal = accumulator_exponent == product_exponent_used;
  assign product_fraction_larger = product_fraction_used > accumulator[22:0];
  assign product_larger = ~accumulator_first | (exponent_equal & product_fraction_larger);
  assign subtract = accumulator_sign ^ product_sign;

  // ALIGNMENT
  // Bits shifted below the round position are kept as one sticky bit, which is exact enough for
  // rounding because a sum with such bits needs at most one place of left shift.
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [4:0]  shift;
  logic [25:0] small_field;
  logic [25:0] small_aligned;
  logic [25:0] lost_mask;
  logic        small_sticky;

  assign big_significand = accumulator_first ? accumulator_significand : product_significand_used;
  assign small_significand = accumulator_first ? product_significand_used : accumulator_significand;
  assign shift = accumulator_first ? accumulator_lead_shift : product_lead_shift;
  assign small_field = {small_significand, 2'b00};
  assign small_aligned = small_field >> shift;
  assign lost_mask = ~(26'h3ffffff << shift);
  assign small_sticky = |(small_field & lost_mask);

  // ALIGN REGISTER
  logic [23:0] align_big;
  logic [25:0] align_small;
  logic        align_sticky;
  logic        align_invert_big;
  logic        align_invert_small;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_zero_sign;
  logic        align_nan;
  logic        align_inf;

  always_ff @(posedge clk) begin
    align_big <= big_significand;
    align_small <= small_aligned;
    align_sticky <= small_sticky;
    align_invert_big <= subtract & exponent_equal & product_fraction_larger;
    align_invert_small <= subtract & ~(exponent_equal & product_fraction_larger);
    align_exponent <= accumulator_first ? accumulator_exponent : product_exponent_used;
    align_sign <= special_inf ? special_sign : (product_larger ? product_sign : accumulator_sign);
    align_zero_sign <= accumulator_sign & product_sign;
    align_nan <= special_nan;
    align_inf <= special_inf;
  end

  // ADD
  // A sum whose leading one falls below bit 25 comes from operands at most one place apart,
  // so it is exact and is only shifted, while larger sums are rounded from the top bits.
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] raw_sum;
  logic [4:0]  raw_lead_zeros;
  logic        raw_low_zero;

  assign big_extended = {1'b0, align_big, 3'b000} ^ {28{align_invert_big}};
  assign small_extended = {1'b0, align_small, align_sticky} ^ {28{align_invert_small}};
  assign raw_sum = big_extended + small_extended + {27'd0, align_invert_big | align_invert_small};

  leading_zero_count u_leading_zero_count (
    .value ({raw_sum[24:0], 7'd0}),
    .count (raw_lead_zeros),
    .zero  (raw_low_zero)
  );

  // SUM REGISTER
  logic [27:0] add_sum;
  logic [4:0]  add_lead_zeros;         // below bit 25
  logic        add_low_zero;
  logic [7:0]  add_exponent;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_nan;
  logic        add_inf;

  always_ff @(posedge clk) begin
    add_sum <= raw_sum;
    add_lead_zeros <= raw_lead_zeros;
    add_low_zero <= raw_low_zero;
    add_exponent <= align_exponent;
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_nan <= align_nan;
    add_inf <= align_inf;
  end

  // NORMALIZE
  logic        sum_short;
  logic        sum_zero;
  logic [1:0]  top_shift;
  logic [22:0] fraction_short;
  logic [24:0] window;
  logic        sticky;

  assign sum_short = ~(|add_sum[27:25]);
  assign sum_zero = sum_short & add_low_zero;
  assign top_shift = add_sum[27] ? 2'd0 : (add_sum[26] ? 2'd1 : 2'd2);
  assign fraction_short = add_sum[23:1] << add_lead_zeros;
  assign window = add_sum[27] ? add_sum[27:3] : (add_sum[26] ? add_sum[26:2] : add_sum[25:1]);
  assign sticky = add_sum[27] ? (|add_sum[2:0]) : (add_sum[26] ? (|add_sum[1:0]) : add_sum[0]);

  // ROUND
  logic [23:0] mantissa;
  logic        guard;
  logic        round_up;
  logic [22:0] fraction_next;
  logic        round_carry;
  logic [22:0] fraction;

  assign mantissa = window[24:1];
  assign guard = window[0];
  assign round_up = guard & (sticky | mantissa[0]);
  assign fraction_next = mantissa[22:0] + 23'd1;
  assign round_carry = ~sum_short & round_up & (&mantissa);
  assign fraction = sum_short ? fraction_short : (round_up ? fraction_next : mantissa[22:0]);

  // EXPONENT
  logic [9:0] exponent_short;
  logic [9:0] exponent_long;
  logic [9:0] exponent_plain;
  logic [9:0] exponent_carry;
  logic       overflow_plain;
  logic       overflow_carry;
  logic       underflow_plain;
  logic       underflow_carry;
  logic [7:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_short = {2'b00, add_exponent} - 10'd2 - {5'd0, add_lead_zeros};
  assign exponent_long = {2'b00, add_exponent} + 10'd1 - {8'd0, top_shift};
  assign exponent_plain = sum_short ? exponent_short : exponent_long;
  assign exponent_carry = exponent_long + 10'd1;
  assign overflow_plain = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd255);
  assign overflow_carry = ~exponent_carry[9] & (exponent_carry[8:0] >= 9'd255);
  assign underflow_plain = exponent_plain[9] | (exponent_plain[8:0] == 9'd0);
  assign underflow_carry = exponent_carry[9] | (exponent_carry[8:0] == 9'd0);
  assign exponent = round_carry ? exponent_carry[7:0] : exponent_plain[7:0];
  assign overflow = round_carry ? overflow_carry : overflow_plain;
  assign underflow = round_carry ? underflow_carry : underflow_plain;

  // RESULT REGISTER
  // A zero sum is +0 unless both inputs were -0, which also covers exact cancellation.
  always_ff @(posedge clk) begin
    if (add_nan) begin
      sum <= 32'h7fc00000;
    end else if (add_inf | overflow) begin
      sum <= {add_sign, 8'hff, 23'd0};
    end else if (sum_zero) begin
      sum <= {add_zero_sign, 31'd0};
    end else if (underflow) begin
      sum <= {add_sign, 31'd0};
    end else begin
      sum <= {add_sign, exponent, fraction};
    end
  end

endmodule
