(* keep_hierarchy *)
module dmma_tile_stage_m1 (
  input  wire [52:0]  multiplicand,
  input  wire [52:0]  multiplier,
  input  wire [11:0]  exponent_a,
  input  wire [11:0]  exponent_b,
  output wire [106:0] partial_0,
  output wire [106:0] partial_1,
  output wire [106:0] partial_2,
  output wire [106:0] partial_3,
  output wire [12:0]  exponent_sum
);

  // rows 0 to 25 carry the inverted sign at bit 54 and the negate bit in the
  // last row; this constant, 2^106 less the sum of 2^(54+2d), completes the
  // sign extension so that the rows add up to the product plus 2^106
  localparam [106:0] SIGN_CONSTANT = 107'h2aaaaaaaaaaaac0000000000000;

  wire [54:0]      recode = {1'b0, multiplier, 1'b0};
  wire [28*107-1:0] rows;
  wire [25:0]      negate;

  genvar digit;

  // radix-4 booth partial products
  generate
    for (digit = 0; digit < 27; digit = digit + 1) begin : gen_digit
      wire [2:0]  bits = recode[2*digit+2:2*digit];
      wire        one = bits[1] ^ bits[0];
      wire        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      wire [53:0] magnitude = ({54{one}} & {1'b0, multiplicand}) | ({54{two}} & {multiplicand, 1'b0});
      if (digit < 26) begin : gen_signed
        wire [53:0] selected = magnitude ^ {54{bits[2]}};
        assign negate[digit] = bits[2];
        assign rows[digit*107 +: 107] = {52'b0, ~bits[2], selected} << (2 * digit);
      end else begin : gen_last
        // the top digit never selects a negative multiple
        assign rows[digit*107 +: 107] = {53'b0, magnitude} << (2 * digit);
      end
    end
  endgenerate

  wire [106:0] negate_row;

  generate
    for (digit = 0; digit < 26; digit = digit + 1) begin : gen_negate
      assign negate_row[2*digit] = negate[digit];
      assign negate_row[2*digit+1] = 1'b0;
    end
  endgenerate

  assign negate_row[106:52] = 55'b0;
  assign rows[27*107 +: 107] = negate_row | SIGN_CONSTANT;

  // first level: 28 rows to 14
  wire [14*107-1:0] level_1;

  generate
    for (digit = 0; digit < 7; digit = digit + 1) begin : gen_level_1
      dmma_tile_compressor #(
        .WIDTH (107)
      ) u_compressor (
        .first  (rows[(4*digit)*107 +: 107]),
        .second (rows[(4*digit+1)*107 +: 107]),
        .third  (rows[(4*digit+2)*107 +: 107]),
        .fourth (rows[(4*digit+3)*107 +: 107]),
        .sum    (level_1[(2*digit)*107 +: 107]),
        .carry  (level_1[(2*digit+1)*107 +: 107])
      );
    end
  endgenerate

  // second level: 14 rows to 8
  wire [8*107-1:0] level_2;

  generate
    for (digit = 0; digit < 3; digit = digit + 1) begin : gen_level_2
      dmma_tile_compressor #(
        .WIDTH (107)
      ) u_compressor (
        .first  (level_1[(4*digit)*107 +: 107]),
        .second (level_1[(4*digit+1)*107 +: 107]),
        .third  (level_1[(4*digit+2)*107 +: 107]),
        .fourth (level_1[(4*digit+3)*107 +: 107]),
        .sum    (level_2[(2*digit)*107 +: 107]),
        .carry  (level_2[(2*digit+1)*107 +: 107])
      );
    end
  endgenerate

  assign level_2[6*107 +: 2*107] = level_1[12*107 +: 2*107];

  // third level: 8 rows to 4
  dmma_tile_compressor #(
    .WIDTH (107)
  ) u_compressor_low (
    .first  (level_2[0*107 +: 107]),
    .second (level_2[1*107 +: 107]),
    .third  (level_2[2*107 +: 107]),
    .fourth (level_2[3*107 +: 107]),
    .sum    (partial_0),
    .carry  (partial_1)
  );

  dmma_tile_compressor #(
    .WIDTH (107)
  ) u_compressor_high (
    .first  (level_2[4*107 +: 107]),
    .second (level_2[5*107 +: 107]),
    .third  (level_2[6*107 +: 107]),
    .fourth (level_2[7*107 +: 107]),
    .sum    (partial_2),
    .carry  (partial_3)
  );

  assign exponent_sum = {exponent_a[11], exponent_a} + {exponent_b[11], exponent_b};

endmodule
