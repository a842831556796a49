module dmma_core_a_feeder (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        a_read_valid,
  input  wire        a_read_bank,
  input  wire [7:0]  a_read_address,
  input  wire        a_read_init,
  input  wire        a_read_drain,
  input  wire        a_read_pop,

  input  wire        write_valid,
  input  wire        write_bank,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_data,

  output wire        bank_0_enable,
  output wire        bank_0_write,
  output wire [7:0]  bank_0_address,
  output wire [63:0] bank_0_write_data,
  input  wire [63:0] bank_0_read_data,

  output wire        bank_1_enable,
  output wire        bank_1_write,
  output wire [7:0]  bank_1_address,
  output wire [63:0] bank_1_write_data,
  input  wire [63:0] bank_1_read_data,

  output reg         element_valid,
  output reg  [1:0]  element_row,
  output reg         element_init,
  output reg         element_drain,
  output reg         element_pop,
  output reg  [63:0] element_data
);

  // a bank is never read and written in one cycle
  wire write_0 = write_valid & ~write_bank;
  wire write_1 = write_valid & write_bank;

  assign bank_0_enable = write_0 | (a_read_valid & ~a_read_bank);
  assign bank_0_write = write_0;
  assign bank_0_address = write_0 ? write_address : a_read_address;
  assign bank_0_write_data = write_data;

  assign bank_1_enable = write_1 | (a_read_valid & a_read_bank);
  assign bank_1_write = write_1;
  assign bank_1_address = write_1 ? write_address : a_read_address;
  assign bank_1_write_data = write_data;

  // tags wait for the bank read
  reg       tag_valid;
  reg       tag_bank;
  reg [1:0] tag_row;
  reg       tag_init;
  reg       tag_drain;
  reg       tag_pop;

  always @(posedge clk) begin
    tag_bank <= a_read_bank;
    tag_row <= a_read_address[1:0];
    tag_init <= a_read_init;
    tag_drain <= a_read_drain;
    tag_pop <= a_read_pop;
  end

  // feeder register next to tile 0
  wire clock_feeder;

  dmma_clock_gate u_gate_feeder (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_feeder)
  );

  always @(posedge clock_feeder) begin
    element_row <= tag_row;
    element_init <= tag_init;
    element_drain <= tag_drain;
    element_pop <= tag_pop;
    element_data <= tag_bank ? bank_1_read_data : bank_0_read_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
      element_valid <= 1'b0;
    end else begin
      tag_valid <= a_read_valid;
      element_valid <= tag_valid;
    end
  end

endmodule
