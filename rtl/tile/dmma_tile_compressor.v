module dmma_tile_compressor #(
  parameter integer WIDTH = 107
) (
  input  wire [WIDTH-1:0] first,
  input  wire [WIDTH-1:0] second,
  input  wire [WIDTH-1:0] third,
  input  wire [WIDTH-1:0] fourth,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  // row of 4:2 compressors; carries out of the top bit are dropped because
  // the multiplier tree never sums to 2^WIDTH or more
  wire [WIDTH-1:0] partial = first ^ second ^ third;
  wire [WIDTH-1:0] transfer = (first & second) | (first & third) | (second & third);
  wire [WIDTH-1:0] transfer_in = {transfer[WIDTH-2:0], 1'b0};
  wire [WIDTH-1:0] majority = (partial & fourth) | (partial & transfer_in) | (fourth & transfer_in);

  assign sum = partial ^ fourth ^ transfer_in;
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
