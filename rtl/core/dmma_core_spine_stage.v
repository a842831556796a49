module dmma_core_spine_stage #(
  parameter integer WORDS = 8
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  scan_en,

  input  wire                  in_valid,
  input  wire                  in_write,
  input  wire [7:0]            in_address,
  input  wire                  in_kind,
  input  wire [1:0]            in_row,
  input  wire [64*WORDS-1:0]   in_data,

  output reg                   out_valid,
  output reg                   out_write,
  output reg  [7:0]            out_address,
  output reg                   out_kind,
  output reg  [1:0]            out_row,
  output reg  [64*WORDS-1:0]   out_data
);

  wire clock_control;
  wire clock_data;

  dmma_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_control)
  );

  dmma_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (in_valid & in_write),
    .test_enable (scan_en),
    .gated_clk   (clock_data)
  );

  always @(posedge clock_control) begin
    out_write <= in_write;
    out_address <= in_address;
    out_kind <= in_kind;
    out_row <= in_row;
  end

  always @(posedge clock_data) begin
    out_data <= in_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
