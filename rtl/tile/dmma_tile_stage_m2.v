(* keep_hierarchy *)
module dmma_tile_stage_m2 (
  input  wire [106:0] partial_0,
  input  wire [106:0] partial_1,
  input  wire [106:0] partial_2,
  input  wire [106:0] partial_3,
  input  wire [12:0]  exponent_sum,
  output wire [105:0] product,
  output wire [12:0]  product_exponent
);

  wire [106:0] sum;
  wire [106:0] carry;

  // last level: 4 rows to the carry-save product
  dmma_tile_compressor #(
    .WIDTH (107)
  ) u_compressor (
    .first  (partial_0),
    .second (partial_1),
    .third  (partial_2),
    .fourth (partial_3),
    .sum    (sum),
    .carry  (carry)
  );

  // the product is resolved here, where the stage has time left; the vectors
  // add up to the product plus 2^106, and the product is below 2^106, so their
  // sum modulo 2^106 is the product
  wire [105:0] product_plus_one;

  dmma_tile_prefix_adder #(
    .WIDTH  (106),
    .LEVELS (7)
  ) u_adder (
    .left         (sum[105:0]),
    .right        (carry[105:0]),
    .sum          (product),
    .sum_plus_one (product_plus_one)
  );

  // exponent of window bit 161 plus 1022, for normalized operands
  assign product_exponent = exponent_sum - 13'd967;

endmodule
