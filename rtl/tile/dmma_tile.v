module dmma_tile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        a_in_valid,
  input  wire [1:0]  a_in_row,
  input  wire        a_in_init,
  input  wire        a_in_drain,
  input  wire        a_in_pop,
  input  wire [63:0] a_in_data,
  output reg         a_out_valid,
  output reg  [1:0]  a_out_row,
  output reg         a_out_init,
  output reg         a_out_drain,
  output reg         a_out_pop,
  output reg  [63:0] a_out_data,
  input  wire        dr_in_valid,
  input  wire        dr_in_open,
  input  wire [2:0]  dr_in_tag,
  input  wire [63:0] dr_in_data,
  output reg         dr_out_valid,
  output reg         dr_out_open,
  output reg  [2:0]  dr_out_tag,
  output reg  [63:0] dr_out_data,
  input  wire        fd_valid,
  input  wire        fd_kind,
  input  wire [1:0]  fd_row,
  input  wire [63:0] fd_data,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  `include "dmma_config.vh"

  // scan chains are stitched by the flow after placement
  assign scan_out = 4'b0;

  // reset, registered once
  reg rst_n_registered;

  always @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  wire running = rst_n_registered;

  // a pass
  wire clock_a;

  dmma_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_a)
  );

  always @(posedge clk) begin
    a_out_valid <= running & a_in_valid;
  end

  always @(posedge clock_a) begin
    a_out_row <= a_in_row;
    a_out_init <= a_in_init;
    a_out_drain <= a_in_drain;
    a_out_pop <= a_in_pop;
    a_out_data <= a_in_data;
  end

  // b queue
  localparam [3:0] B_LAST = BQ_DEPTH[3:0] - 4'd1;

  wire b_push = fd_valid & ~fd_kind;
  wire b_pop = a_out_valid & a_out_pop;

  reg [3:0] b_write_pointer;
  reg [3:0] b_read_pointer;

  wire [3:0] b_write_next = (b_write_pointer == B_LAST) ? 4'd0 : b_write_pointer + 4'd1;
  wire [3:0] b_read_next = (b_read_pointer == B_LAST) ? 4'd0 : b_read_pointer + 4'd1;

  always @(posedge clk) begin
    if (!running) begin
      b_write_pointer <= 4'd0;
      b_read_pointer <= 4'd0;
    end else begin
      if (b_push) begin
        b_write_pointer <= b_write_next;
      end
      if (b_pop) begin
        b_read_pointer <= b_read_next;
      end
    end
  end

  wire [BQ_DEPTH*64-1:0] b_entries;

  genvar index;

  generate
    for (index = 0; index < BQ_DEPTH; index = index + 1) begin : gen_queue
      localparam [3:0] SLOT = index;

      wire       clock_entry;
      reg [63:0] entry;

      dmma_clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (b_push & (b_write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (clock_entry)
      );

      always @(posedge clock_entry) begin
        entry <= fd_data;
      end

      assign b_entries[index*64 +: 64] = entry;
    end
  endgenerate

  // the head is kept in a register of its own so that s0 starts without the
  // entry multiplexer; it loads the next entry on a pop or a push into an empty queue
  reg [4:0]  b_count;
  reg [63:0] b_head;

  always @(posedge clk) begin
    if (!running) begin
      b_count <= 5'd0;
    end else begin
      b_count <= b_count + {4'd0, b_push} - {4'd0, b_pop};
    end
  end

  wire        b_more = b_count >= 5'd2;
  wire        b_head_load = (b_pop & (b_more | b_push)) | (b_push & (b_count == 5'd0));
  wire [63:0] b_next_entry = b_entries[b_read_next*64 +: 64];
  wire        clock_head;

  dmma_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (b_head_load),
    .test_enable (scan_en),
    .gated_clk   (clock_head)
  );

  always @(posedge clock_head) begin
    b_head <= (b_pop & b_more) ? b_next_entry : fd_data;
  end

  // c registers
  wire c_write = fd_valid & fd_kind;

  wire [4*64-1:0] c_values;
  wire [3:0]      c_zero_exponents;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_c
      localparam [1:0] ROW = index;

      wire       clock_c;
      reg [63:0] value;
      reg        zero_exponent;

      dmma_clock_gate u_gate_c (
        .clk         (clk),
        .enable      (c_write & (fd_row == ROW)),
        .test_enable (scan_en),
        .gated_clk   (clock_c)
      );

      always @(posedge clock_c) begin
        value <= fd_data;
        zero_exponent <= ~|fd_data[62:52];
      end

      assign c_values[index*64 +: 64] = value;
      assign c_zero_exponents[index] = zero_exponent;
    end
  endgenerate

  // fma pipeline
  wire        m1_valid;
  wire [1:0]  m1_row;
  wire        m1_init;
  wire        m2_valid;
  wire [1:0]  m2_row;
  wire        m2_init;
  wire        l4_valid;
  wire [1:0]  l4_row;
  wire        l4_drain;
  wire [63:0] result;
  wire        result_zero_exponent;

  wire [4*64-1:0] accumulators;
  wire [3:0]      accumulator_zero_exponents;
  reg  [3:0]      empty;

  // addend read in l1 through one-hot selects; an empty row reads as +0
  wire [3:0] l1_select_c;
  wire [3:0] l1_select_accumulator;
  wire [3:0] l1_select_value = l1_select_accumulator & ~empty;

  wire [4*64-1:0] addend_terms;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_addend
      assign addend_terms[index*64 +: 64] = ({64{l1_select_c[index]}} & c_values[index*64 +: 64]) | ({64{l1_select_value[index]}} & accumulators[index*64 +: 64]);
    end
  endgenerate

  wire [63:0] addend = addend_terms[0 +: 64] | addend_terms[64 +: 64] | addend_terms[128 +: 64] | addend_terms[192 +: 64];
  wire        addend_zero_exponent = |((l1_select_c & c_zero_exponents) | (l1_select_accumulator & (empty | accumulator_zero_exponents)));

  dmma_tile_fma u_fma (
    .clk                   (clk),
    .running               (running),
    .scan_en               (scan_en),
    .s0_valid              (a_out_valid),
    .s0_row                (a_out_row),
    .s0_init               (a_out_init),
    .s0_drain              (a_out_drain),
    .operand_a             (a_out_data),
    .operand_b             (b_head),
    .m1_valid              (m1_valid),
    .m1_row                (m1_row),
    .m1_init               (m1_init),
    .m2_valid              (m2_valid),
    .m2_row                (m2_row),
    .m2_init               (m2_init),
    .l1_select_c           (l1_select_c),
    .l1_select_accumulator (l1_select_accumulator),
    .addend                (addend),
    .addend_zero_exponent  (addend_zero_exponent),
    .l4_valid              (l4_valid),
    .l4_row                (l4_row),
    .l4_drain              (l4_drain),
    .result                (result),
    .result_zero_exponent  (result_zero_exponent)
  );

  // accumulators
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_row
      localparam [1:0] ROW = index;

      wire       write = l4_valid & (l4_row == ROW);
      wire       clock_accumulator;
      reg [63:0] value;
      reg        zero_exponent;

      dmma_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (clock_accumulator)
      );

      always @(posedge clock_accumulator) begin
        value <= result;
        zero_exponent <= result_zero_exponent;
      end

      always @(posedge clk) begin
        if (!running) begin
          empty[index] <= 1'b1;
        end else if (write) begin
          empty[index] <= 1'b0;
        end
      end

      assign accumulators[index*64 +: 64] = value;
      assign accumulator_zero_exponents[index] = zero_exponent;
    end
  endgenerate

  // result buffer
  wire result_write = l4_valid & l4_drain;
  wire drain_fill = dr_in_valid & dr_in_open & (dr_in_tag == 3'd0);
  wire result_read = running & drain_fill;

  reg [2:0]  result_write_pointer;
  reg [2:0]  result_read_pointer;
  wire [4*64-1:0] result_entries;

  wire result_empty = result_write_pointer == result_read_pointer;
  wire result_full = result_write_pointer == {~result_read_pointer[2], result_read_pointer[1:0]};

  always @(posedge clk) begin
    if (!running) begin
      result_write_pointer <= 3'd0;
      result_read_pointer <= 3'd0;
    end else begin
      if (result_write) begin
        result_write_pointer <= result_write_pointer + 3'd1;
      end
      if (result_read) begin
        result_read_pointer <= result_read_pointer + 3'd1;
      end
    end
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_result
      localparam [1:0] SLOT = index;

      wire       clock_result;
      reg [63:0] entry;

      dmma_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_write & (result_write_pointer[1:0] == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (clock_result)
      );

      always @(posedge clock_result) begin
        entry <= result;
      end

      assign result_entries[index*64 +: 64] = entry;
    end
  endgenerate

  wire [63:0] result_head = result_entries[result_read_pointer[1:0]*64 +: 64];

  // drain pass
  wire clock_drain;

  dmma_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (dr_in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_drain)
  );

  always @(posedge clk) begin
    dr_out_valid <= running & dr_in_valid;
  end

  always @(posedge clock_drain) begin
    dr_out_open <= dr_in_open & ~drain_fill;
    dr_out_tag <= (dr_in_open & ~drain_fill) ? dr_in_tag - 3'd1 : dr_in_tag;
    dr_out_data <= drain_fill ? result_head : dr_in_data;
  end

  // protocol checks
  localparam [4:0] B_SIZE = BQ_DEPTH[4:0];

  wire b_full = b_count == B_SIZE;
  wire c_race_s0 = a_out_valid & a_out_init & (a_out_row == fd_row);
  wire c_race_m1 = m1_valid & m1_init & (m1_row == fd_row);
  wire c_race_m2 = m2_valid & m2_init & (m2_row == fd_row);

  always @(posedge clk) begin
    if (running) begin
      assert (!(c_write & (c_race_s0 | c_race_m1 | c_race_m2)));
      assert (!(drain_fill & result_empty));
      assert (!(result_write & result_full & ~result_read));
      assert (!(b_push & b_full & ~b_pop));
      assert (!(a_out_valid & (b_count == 5'd0)));
    end
  end

endmodule
