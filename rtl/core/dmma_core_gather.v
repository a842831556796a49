module dmma_core_gather (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_reset_n,
  input  wire         scan_en,

  input  wire         dr_out_valid,
  input  wire         dr_out_open,
  input  wire [63:0]  dr_out_data,

  output reg          res_valid,
  input  wire         res_ready,
  output reg  [255:0] res_data,

  output reg          result_pop,
  output wire         busy
);

  // filled slots from tile 7
  reg        slot_valid;
  reg [63:0] slot_data;

  wire slot_filled = dr_out_valid & ~dr_out_open;
  wire clock_slot;

  dmma_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_filled),
    .test_enable (scan_en),
    .gated_clk   (clock_slot)
  );

  always @(posedge clock_slot) begin
    slot_data <= dr_out_data;
  end

  // result fifo, one beat per entry, row r in word r
  reg [1:0] word;
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;

  wire [1023:0] fifo_data;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_word
      localparam integer ENTRY = index / 4;
      localparam integer POSITION = index % 4;

      reg  [63:0] value;
      wire        clock_word;

      dmma_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (slot_valid & (write_pointer == ENTRY[1:0]) & (word == POSITION[1:0])),
        .test_enable (scan_en),
        .gated_clk   (clock_word)
      );

      always @(posedge clock_word) begin
        value <= slot_data;
      end

      assign fifo_data[64 * index +: 64] = value;
    end
  endgenerate

  wire push = slot_valid & (word == 2'd3);

  // res_ready acts in the cycle it is sampled
  wire load = res_ready | ~res_valid;
  wire pop = load & (count != 3'd0);
  wire clock_result;

  dmma_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (clock_result)
  );

  always @(posedge clock_result) begin
    res_data <= fifo_data[256 * read_pointer +: 256];
  end

  assign busy = slot_valid | (word != 2'd0) | (count != 3'd0) | res_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      word <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      result_pop <= 1'b0;
    end else begin
      // credit returns a cycle late, to keep the res_ready path short
      result_pop <= pop;

      slot_valid <= slot_filled;

      if (slot_valid) begin
        word <= word + 2'd1;
      end

      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (!port_reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= (count != 3'd0);
    end
  end

endmodule
