module dmma_tile_prefix_adder #(
  parameter integer WIDTH = 163,
  parameter integer LEVELS = 8
) (
  input  wire [WIDTH-1:0] left,
  input  wire [WIDTH-1:0] right,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] sum_plus_one
);

  wire [WIDTH-1:0] propagate_bit = left ^ right;

  // kogge-stone prefix tree, one row of WIDTH nodes per level
  wire [(LEVELS+1)*WIDTH-1:0] generate_group;
  wire [(LEVELS+1)*WIDTH-1:0] propagate_group;

  assign generate_group[WIDTH-1:0] = left & right;
  assign propagate_group[WIDTH-1:0] = propagate_bit;

  genvar level;
  genvar index;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : gen_level
      localparam integer DISTANCE = 1 << (level - 1);
      localparam integer ROW = level * WIDTH;
      localparam integer PREVIOUS = (level - 1) * WIDTH;
      for (index = 0; index < WIDTH; index = index + 1) begin : gen_bit
        if (index >= DISTANCE) begin : gen_combine
          assign generate_group[ROW+index] = generate_group[PREVIOUS+index] | (propagate_group[PREVIOUS+index] & generate_group[PREVIOUS+index-DISTANCE]);
          assign propagate_group[ROW+index] = propagate_group[PREVIOUS+index] & propagate_group[PREVIOUS+index-DISTANCE];
        end else begin : gen_pass
          assign generate_group[ROW+index] = generate_group[PREVIOUS+index];
          assign propagate_group[ROW+index] = propagate_group[PREVIOUS+index];
        end
      end
    end
  endgenerate

  wire [WIDTH-1:0] generate_prefix = generate_group[LEVELS*WIDTH +: WIDTH];
  wire [WIDTH-1:0] propagate_prefix = propagate_group[LEVELS*WIDTH +: WIDTH];

  // carry into bit i with carry-in 0 and with carry-in 1
  wire [WIDTH-1:0] carry = {generate_prefix[WIDTH-2:0], 1'b0};
  wire [WIDTH-1:0] carry_plus_one = {generate_prefix[WIDTH-2:0] | propagate_prefix[WIDTH-2:0], 1'b1};

  assign sum = propagate_bit ^ carry;
  assign sum_plus_one = propagate_bit ^ carry_plus_one;

endmodule
