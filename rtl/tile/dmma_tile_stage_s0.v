(* keep_hierarchy *)
module dmma_tile_stage_s0 (
  input  wire [63:0] operand_a,
  input  wire [63:0] operand_b,
  output wire [52:0] significand_a,
  output wire [52:0] significand_b,
  output wire [11:0] exponent_a,
  output wire [11:0] exponent_b,
  output wire        product_sign,
  output wire        product_zero,
  output wire        product_infinity,
  output wire        product_nan
);

  wire sign_a;
  wire sign_b;
  wire zero_a;
  wire zero_b;
  wire infinity_a;
  wire infinity_b;
  wire nan_a;
  wire nan_b;

  dmma_tile_operand u_operand_a (
    .value       (operand_a),
    .sign        (sign_a),
    .significand (significand_a),
    .exponent    (exponent_a),
    .zero        (zero_a),
    .infinity    (infinity_a),
    .nan         (nan_a)
  );

  dmma_tile_operand u_operand_b (
    .value       (operand_b),
    .sign        (sign_b),
    .significand (significand_b),
    .exponent    (exponent_b),
    .zero        (zero_b),
    .infinity    (infinity_b),
    .nan         (nan_b)
  );

  // product class
  assign product_sign = sign_a ^ sign_b;
  assign product_zero = zero_a | zero_b;
  assign product_infinity = infinity_a | infinity_b;
  assign product_nan = nan_a | nan_b | (infinity_a & zero_b) | (zero_a & infinity_b);

endmodule
