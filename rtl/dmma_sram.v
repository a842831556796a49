module dmma_sram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        reset_window,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // clock while the bank is accessed, and through the core's reset and two edges after it
  wire clock_ram;

  dmma_clock_gate u_gate_ram (
    .clk         (clk),
    .enable      (enable | reset_window),
    .test_enable (scan_en),
    .gated_clk   (clock_ram)
  );

  // one access per cycle; read data is valid in the cycle after a read
  fakeram_256x64 u_ram (
    .clk     (clock_ram),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
