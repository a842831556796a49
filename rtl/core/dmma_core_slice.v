module dmma_core_slice (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        op_valid,
  input  wire        op_write,
  input  wire [7:0]  op_address,
  input  wire        op_kind,
  input  wire [1:0]  op_row,
  input  wire [63:0] op_data,

  output wire        bank_enable,
  output wire        bank_write,
  output wire [7:0]  bank_address,
  output wire [63:0] bank_write_data,
  input  wire [63:0] bank_read_data,

  output reg         fd_valid,
  output reg         fd_kind,
  output reg  [1:0]  fd_row,
  output reg  [63:0] fd_data
);

  assign bank_enable = op_valid;
  assign bank_write = op_write;
  assign bank_address = op_address;
  assign bank_write_data = op_data;

  // tags wait for the bank read
  reg       read_valid;
  reg       read_kind;
  reg [1:0] read_row;

  always @(posedge clk) begin
    read_kind <= op_kind;
    read_row <= op_row;
  end

  // feeder register
  wire clock_feeder;

  dmma_clock_gate u_gate_feeder (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_feeder)
  );

  always @(posedge clock_feeder) begin
    fd_kind <= read_kind;
    fd_row <= read_row;
    fd_data <= bank_read_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      read_valid <= op_valid & ~op_write;
      fd_valid <= read_valid;
    end
  end

endmodule
