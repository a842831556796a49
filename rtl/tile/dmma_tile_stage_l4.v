(* keep_hierarchy *)
module dmma_tile_stage_l4 (
  input  wire [55:0] normalized,
  input  wire        sticky,
  input  wire [12:0] exponent,
  input  wire        limited,
  input  wire        exact_zero,
  input  wire        result_sign,
  input  wire        zero_sign,
  input  wire        special_nan,
  input  wire        special_infinity,
  input  wire        special_sign,
  output wire [63:0] result,
  output wire        result_zero_exponent
);

  localparam [63:0] CANONICAL_NAN = 64'h7FF8000000000000;

  // one-place correction of the leading digit; a limited shift is subnormal
  // and stays where it is
  wire high = normalized[55];
  wire exact = ~high & (normalized[54] | limited);
  wire low = ~high & ~exact;

  // the three placements are rounded side by side and selected afterwards
  wire [52:0] significand_high = normalized[55:3];
  wire [52:0] significand_exact = normalized[54:2];
  wire [52:0] significand_low = normalized[53:1];

  wire increment_high = normalized[2] & (normalized[1] | normalized[0] | sticky | normalized[3]);
  wire increment_exact = normalized[1] & (normalized[0] | sticky | normalized[2]);
  wire increment_low = normalized[0] & (sticky | normalized[1]);

  // one incrementer of bits 54 to 3 serves all three placements
  wire [52:0] middle_plus_one;
  wire [52:0] middle_unused;

  dmma_tile_prefix_adder #(
    .WIDTH  (53),
    .LEVELS (6)
  ) u_increment (
    .left         ({1'b0, normalized[54:3]}),
    .right        (53'd0),
    .sum          (middle_unused),
    .sum_plus_one (middle_plus_one)
  );

  wire middle_carry = middle_plus_one[52];
  wire lower_carry = middle_plus_one[51] ^ normalized[54];

  wire [53:0] plus_one_high = {normalized[55] & middle_carry, normalized[55] ^ middle_carry, middle_plus_one[51:0]};
  wire [53:0] plus_one_exact = normalized[2] ? {middle_plus_one, 1'b0} : {1'b0, normalized[54:3], 1'b1};
  wire [53:0] plus_one_low = (normalized[2] & normalized[1]) ? {lower_carry, middle_plus_one[50:0], 2'b00} : {1'b0, normalized[53:3], normalized[2] | normalized[1], ~normalized[1]};

  wire [53:0] rounded_high = increment_high ? plus_one_high : {1'b0, significand_high};
  wire [53:0] rounded_exact = increment_exact ? plus_one_exact : {1'b0, significand_exact};
  wire [53:0] rounded_low = increment_low ? plus_one_low : {1'b0, significand_low};

  wire [53:0] rounded = ({54{high}} & rounded_high) | ({54{exact}} & rounded_exact) | ({54{low}} & rounded_low);

  // exponent candidates and their overflow, ahead of the rounding carry
  wire [12:0] exponent_minus_one = exponent - 13'd1;
  wire [12:0] exponent_plus_one = exponent + 13'd1;
  wire [12:0] exponent_plus_two = exponent + 13'd2;

  wire minus_one_big = exponent_minus_one >= 13'd2047;
  wire exponent_big = exponent >= 13'd2047;
  wire plus_one_big = exponent_plus_one >= 13'd2047;
  wire plus_two_big = exponent_plus_two >= 13'd2047;

  wire        carry = rounded[53];
  wire [12:0] exponent_final = high ? (carry ? exponent_plus_two : exponent_plus_one) : (exact ? (carry ? exponent_plus_one : exponent) : (carry ? exponent : exponent_minus_one));
  wire        exponent_big_final = high ? (carry ? plus_two_big : plus_one_big) : (exact ? (carry ? plus_one_big : exponent_big) : (carry ? exponent_big : minus_one_big));

  wire hidden = rounded[53] | rounded[52];
  wire overflow = hidden & exponent_big_final;

  // an exact zero takes the sign of the zero rule, a rounded one keeps its own
  wire sign = exact_zero ? zero_sign : result_sign;

  wire [10:0] field = hidden ? exponent_final[10:0] : 11'd0;
  wire [63:0] finite = {sign, field, rounded[51:0]};

  assign result = special_nan ? CANONICAL_NAN : (special_infinity ? {special_sign, 11'h7FF, 52'b0} : (overflow ? {sign, 11'h7FF, 52'b0} : finite));
  assign result_zero_exponent = ~special_nan & ~special_infinity & ~overflow & ~hidden;

endmodule
