module dmma_tile_lzc #(
  parameter integer WIDTH = 53,
  parameter integer COUNT_WIDTH = 6
) (
  input  wire [WIDTH-1:0]       value,
  output wire [COUNT_WIDTH-1:0] count
);

  localparam integer PADDED = 1 << COUNT_WIDTH;
  localparam integer NODES = 2 * PADDED - 1;

  // a sentinel one below the value makes an all-zero value count WIDTH
  wire [PADDED-1:0] padded = {value, 1'b1, {(PADDED - WIDTH - 1){1'b0}}};

  wire [NODES-1:0]             found;
  wire [NODES*COUNT_WIDTH-1:0] zeros;

  genvar level;
  genvar node;

  generate
    for (node = 0; node < PADDED; node = node + 1) begin : gen_leaf
      assign found[node] = padded[node];
      assign zeros[node*COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{1'b0}};
    end

    // level k holds PADDED >> k nodes from index 2 * PADDED - 2 * (PADDED >> k)
    for (level = 1; level <= COUNT_WIDTH; level = level + 1) begin : gen_level
      localparam [COUNT_WIDTH-1:0] LEVEL_BIT = 1 << (level - 1);
      for (node = 0; node < (PADDED >> level); node = node + 1) begin : gen_node
        localparam integer HERE = 2 * PADDED - 2 * (PADDED >> level) + node;
        localparam integer HIGH = 2 * PADDED - 2 * (PADDED >> (level - 1)) + 2 * node + 1;
        localparam integer LOW = HIGH - 1;
        assign found[HERE] = found[HIGH] | found[LOW];
        assign zeros[HERE*COUNT_WIDTH +: COUNT_WIDTH] = found[HIGH] ? zeros[HIGH*COUNT_WIDTH +: COUNT_WIDTH] : (zeros[LOW*COUNT_WIDTH +: COUNT_WIDTH] | LEVEL_BIT);
      end
    end
  endgenerate

  assign count = zeros[(NODES-1)*COUNT_WIDTH +: COUNT_WIDTH];

endmodule
