module dmma_tile_lza (
  input  wire [162:0] left,
  input  wire [162:0] right,
  input  wire [12:0]  limit,
  output wire [7:0]   shift
);

  wire [162:0] toggle = left ^ right;
  wire [162:0] both = left & right;
  wire [162:0] neither = ~(left | right);

  // signed leading digit indicator of left + right; the first one it marks is
  // the leading digit of the sum or one place above it
  wire [162:0] toggle_above = {toggle[162], toggle[162:1]};
  wire [162:0] both_below = {both[161:0], 1'b0};
  wire [162:0] neither_below = {neither[161:0], 1'b1};
  wire [162:0] marked_toggle = toggle_above & ((both & ~neither_below) | (neither & ~both_below));
  wire [162:0] marked_equal = ~toggle_above & ((neither & ~neither_below) | (both & ~both_below));
  wire [162:0] indicator = marked_toggle | marked_equal;

  // a mark at the sign bit means bit 161, and the subnormal limit is forced in
  // as one more mark so that the shift never passes it
  wire [161:0] folded = {indicator[162] | indicator[161], indicator[160:0]};
  wire [161:0] limit_mark = {1'b1, 161'b0} >> limit;

  dmma_tile_lzc #(
    .WIDTH       (162),
    .COUNT_WIDTH (8)
  ) u_lzc (
    .value (folded | limit_mark),
    .count (shift)
  );

endmodule
