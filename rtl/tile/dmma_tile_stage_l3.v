(* keep_hierarchy *)
module dmma_tile_stage_l3 (
  input  wire [161:0] sum,
  input  wire [161:0] sum_plus_one,
  input  wire         negative,
  input  wire         plus_one,
  input  wire [7:0]   normalize_shift,
  input  wire [12:0]  window_exponent,
  input  wire         addend_sticky,
  output wire [55:0]  normalized,
  output wire         sticky,
  output wire [12:0]  exponent,
  output wire         limited,
  output wire         exact_zero
);

  wire [161:0] magnitude = negative ? ~sum : (plus_one ? sum_plus_one : sum);

  // the leading one lands on bit 161, or one place either side of it
  wire [162:0] shifted = {1'b0, magnitude} << normalize_shift;

  assign normalized = shifted[162:107];

  // sticky from the bits that land below bit 107, taken beside the shifter
  wire [8:0]   mask_shift = {1'b0, normalize_shift} + 9'd55;
  wire [161:0] below_mask = {162{1'b1}} >> mask_shift;

  assign sticky = (|(magnitude & below_mask)) | addend_sticky;
  assign exact_zero = ~|magnitude & ~addend_sticky;

  // biased exponent for a leading one at bit 161
  assign exponent = window_exponent - {5'b0, normalize_shift} + 13'd1;
  assign limited = window_exponent == {5'b0, normalize_shift};

endmodule
