module dmma_tile_operand (
  input  wire [63:0] value,
  output wire        sign,
  output wire [52:0] significand,
  output wire [11:0] exponent,
  output wire        zero,
  output wire        infinity,
  output wire        nan
);

  wire [10:0] field = value[62:52];
  wire [51:0] fraction = value[51:0];
  wire        field_zero = ~|field;
  wire        field_ones = &field;
  wire        fraction_zero = ~|fraction;

  assign sign = value[63];
  assign zero = field_zero & fraction_zero;
  assign infinity = field_ones & fraction_zero;
  assign nan = field_ones & ~fraction_zero;

  // normalize subnormals so the leading one is always at bit 52
  wire [52:0] raw = {~field_zero, fraction};
  wire [5:0]  leading_zeros;

  dmma_tile_lzc #(
    .WIDTH       (53),
    .COUNT_WIDTH (6)
  ) u_lzc (
    .value (raw),
    .count (leading_zeros)
  );

  assign significand = raw << leading_zeros;

  // biased exponent less the normalizing shift, one bit wider and signed
  assign exponent = {1'b0, field[10:1], field[0] | field_zero} - {6'b0, leading_zeros};

endmodule
