(* keep_hierarchy *)
module dmma_tile_stage_l1 (
  input  wire [12:0]  product_exponent,
  input  wire         product_sign,
  input  wire         product_zero,
  input  wire         product_infinity,
  input  wire         product_nan,
  input  wire [63:0]  addend,
  input  wire         addend_zero_exponent,
  output wire [115:0] aligned,
  output wire [3:0]   shift_select,
  output wire [12:0]  window_exponent,
  output wire         subtract,
  output wire         special_nan,
  output wire         special_infinity,
  output wire         special_sign
);

  wire        addend_sign = addend[63];
  wire [10:0] addend_field = addend[62:52];
  wire [51:0] addend_fraction = addend[51:0];
  wire [12:0] addend_exponent = {2'b00, addend_field[10:1], addend_field[0] | addend_zero_exponent};

  assign subtract = product_sign ^ addend_sign;

  // right shift of the addend from its place at window bits 160 to 108
  wire [12:0] difference;
  wire [12:0] difference_less_one;

  dmma_tile_prefix_adder #(
    .WIDTH  (13),
    .LEVELS (4)
  ) u_difference (
    .left         (product_exponent),
    .right        (~addend_exponent),
    .sum          (difference_less_one),
    .sum_plus_one (difference)
  );

  // a zero product leaves the addend unshifted so that it passes exactly
  wire above = difference[12] | product_zero;
  wire saturate = ~difference[12] & (|difference[11:8]);

  // first alignment levels on the low difference bits, which settle early;
  // the addend is inverted for a subtraction and shifted in with ones
  wire [52:0]  inverted = {~addend_zero_exponent, addend_fraction} ^ {53{subtract}};
  wire [115:0] unshifted = {inverted, {63{subtract}}};
  wire [179:0] extended = {{64{subtract}}, unshifted};
  wire [179:0] shifted = extended >> difference[5:0];

  assign aligned = above ? unshifted : shifted[115:0];

  // remaining shift of 0, 64, 128 or 192, one-hot for l2
  wire [1:0] shift_high = above ? 2'd0 : (saturate ? 2'd3 : difference[7:6]);

  assign shift_select = 4'b0001 << shift_high;

  // exponent of window bit 161 plus 1022
  assign window_exponent = above ? addend_exponent : product_exponent;

  // special values
  wire addend_ones = &addend_field;
  wire addend_infinity = addend_ones & ~|addend_fraction;
  wire addend_nan = addend_ones & (|addend_fraction);

  assign special_nan = product_nan | addend_nan | (product_infinity & addend_infinity & subtract);
  assign special_infinity = product_infinity | addend_infinity;
  assign special_sign = product_infinity ? product_sign : addend_sign;

endmodule
