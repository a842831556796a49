(* keep_hierarchy *)
module dmma_tile_stage_l2 (
  input  wire [115:0] aligned,
  input  wire [3:0]   shift_select,
  input  wire         subtract,
  input  wire         product_sign,
  input  wire [105:0] product,
  input  wire [12:0]  window_exponent,
  output wire [161:0] sum_low,
  output wire [161:0] sum_plus_one_low,
  output wire         negative,
  output wire         plus_one,
  output wire [7:0]   normalize_shift,
  output wire         addend_sticky,
  output wire         result_sign
);

  // last alignment level into the 161-bit window, filling as for the inversion
  wire [354:0] extended = {{194{subtract}}, aligned, {45{subtract}}};
  wire [162:0] addend_term = ({163{shift_select[0]}} & extended[162:0]) | ({163{shift_select[1]}} & extended[226:64]) | ({163{shift_select[2]}} & extended[290:128]) | ({163{shift_select[3]}} & extended[354:192]);

  // addend bits that fall below the window
  wire [115:0] plain = aligned ^ {116{subtract}};
  wire below_1 = shift_select[1] & (|plain[18:0]);
  wire below_2 = shift_select[2] & (|plain[82:0]);
  wire below_3 = shift_select[3] & (|plain);

  assign addend_sticky = below_1 | below_2 | below_3;

  // add, and anticipate the leading digit beside it
  wire [162:0] product_window = {57'b0, product};
  wire [162:0] sum;
  wire [162:0] sum_plus_one;

  dmma_tile_prefix_adder #(
    .WIDTH  (163),
    .LEVELS (8)
  ) u_adder (
    .left         (product_window),
    .right        (addend_term),
    .sum          (sum),
    .sum_plus_one (sum_plus_one)
  );

  // in a subtraction sum is product - addend - 1; l3 takes the complement of
  // a negative difference, and addend bits below the window absorb the missing one
  assign negative = subtract & sum_plus_one[162];
  assign plus_one = subtract & ~addend_sticky & ~negative;
  assign sum_low = sum[161:0];
  assign sum_plus_one_low = sum_plus_one[161:0];
  assign result_sign = product_sign ^ negative;

  dmma_tile_lza u_lza (
    .left  (product_window),
    .right (addend_term),
    .limit (window_exponent),
    .shift (normalize_shift)
  );

endmodule
