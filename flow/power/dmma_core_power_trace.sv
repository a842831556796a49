`define TILE_INPUTS(tile) { \
  bench.dut.tile.rst_n, \
  bench.dut.tile.a_in_valid, \
  bench.dut.tile.a_in_row, \
  bench.dut.tile.a_in_init, \
  bench.dut.tile.a_in_drain, \
  bench.dut.tile.a_in_pop, \
  bench.dut.tile.a_in_data, \
  bench.dut.tile.dr_in_valid, \
  bench.dut.tile.dr_in_open, \
  bench.dut.tile.dr_in_tag, \
  bench.dut.tile.dr_in_data, \
  bench.dut.tile.fd_valid, \
  bench.dut.tile.fd_kind, \
  bench.dut.tile.fd_row, \
  bench.dut.tile.fd_data, \
  bench.dut.tile.scan_en \
}

`define TILE_OUTPUTS(tile) { \
  bench.dut.tile.a_out_valid, \
  bench.dut.tile.a_out_row, \
  bench.dut.tile.a_out_init, \
  bench.dut.tile.a_out_drain, \
  bench.dut.tile.a_out_pop, \
  bench.dut.tile.a_out_data, \
  bench.dut.tile.dr_out_valid, \
  bench.dut.tile.dr_out_open, \
  bench.dut.tile.dr_out_tag, \
  bench.dut.tile.dr_out_data \
}

`define TILE_PORTS(index, tile) \
  $fwrite(tile_ports[index], "%0.3f %h %h %0d\n", $realtime, {`TILE_INPUTS(tile), bench.dut.tile.scan_in}, \
    `TILE_OUTPUTS(tile), tile_edges[index]);

`define TILE_CLOCK(index, tile) \
  always @(posedge bench.dut.tile.clk) begin \
    tile_rises[index] = tile_rises[index] + 1; \
    tile_rise_ns[index] = $realtime; \
  end

module dmma_core_power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  dmma_tb bench ();

  wire [419:0] core_inputs = {
    bench.dut.clk,
    bench.dut.hclk,
    bench.dut.rst_n,
    bench.dut.cmd_valid,
    bench.dut.cmd_data,
    bench.dut.ld_valid,
    bench.dut.ld_data,
    bench.dut.res_ready,
    bench.dut.hresetn,
    bench.dut.ahb_hsel,
    bench.dut.ahb_haddr,
    bench.dut.ahb_htrans,
    bench.dut.ahb_hwrite,
    bench.dut.ahb_hsize,
    bench.dut.ahb_hwdata,
    bench.dut.ahb_hready,
    bench.dut.scan_en,
    bench.dut.scan_in
  };

  // scan_out is left out because the tiles of the RTL have no chains
  wire [292:0] core_outputs = {
    bench.dut.cmd_ready,
    bench.dut.ld_ready,
    bench.dut.res_valid,
    bench.dut.res_data,
    bench.dut.ahb_hreadyout,
    bench.dut.ahb_hrdata,
    bench.dut.ahb_hresp
  };

  // scan_in is left out of the tile inputs, which the chains of the final netlist drive
  wire [1671:0] tile_inputs = {
    `TILE_INPUTS(u_tile_7),
    `TILE_INPUTS(u_tile_6),
    `TILE_INPUTS(u_tile_5),
    `TILE_INPUTS(u_tile_4),
    `TILE_INPUTS(u_tile_3),
    `TILE_INPUTS(u_tile_2),
    `TILE_INPUTS(u_tile_1),
    `TILE_INPUTS(u_tile_0)
  };

  wire [1111:0] tile_outputs = {
    `TILE_OUTPUTS(u_tile_7),
    `TILE_OUTPUTS(u_tile_6),
    `TILE_OUTPUTS(u_tile_5),
    `TILE_OUTPUTS(u_tile_4),
    `TILE_OUTPUTS(u_tile_3),
    `TILE_OUTPUTS(u_tile_2),
    `TILE_OUTPUTS(u_tile_1),
    `TILE_OUTPUTS(u_tile_0)
  };

  string port_file;
  string tile_file;
  string tile_prefix;
  int ports;
  int tiles;
  int tile_ports[8];

  // a line at every change of the inputs, both clocks included, with the outputs of that moment
  initial begin
    if (!$value$plusargs("ports=%s", port_file)) begin
      port_file = "build/power_core/core_ports.txt";
    end
    ports = $fopen(port_file, "w");
    if (ports == 0) begin
      $fatal(1, "cannot write %s", port_file);
    end
    $fwrite(ports, "%0.3f %h %h\n", $realtime, core_inputs, core_outputs);
    forever begin
      @(core_inputs);
      $fwrite(ports, "%0.3f %h %h\n", $realtime, core_inputs, core_outputs);
    end
  end

  // rising edges at the clock pin of each tile, which the core may gate
  real clock_rise_ns;
  int tile_rises[8];
  real tile_rise_ns[8];
  reg [7:0] tile_edges;

  always @(posedge bench.dut.clk) begin
    clock_rise_ns = $realtime;
  end

  `TILE_CLOCK(0, u_tile_0)
  `TILE_CLOCK(1, u_tile_1)
  `TILE_CLOCK(2, u_tile_2)
  `TILE_CLOCK(3, u_tile_3)
  `TILE_CLOCK(4, u_tile_4)
  `TILE_CLOCK(5, u_tile_5)
  `TILE_CLOCK(6, u_tile_6)
  `TILE_CLOCK(7, u_tile_7)

  initial begin
    if (!$value$plusargs("tiles=%s", tile_file)) begin
      tile_file = "build/power_core/tile_ports.txt";
    end
    tiles = $fopen(tile_file, "w");
    if (tiles == 0) begin
      $fatal(1, "cannot write %s", tile_file);
    end
    if (!$value$plusargs("tile_prefix=%s", tile_prefix)) begin
      tile_prefix = "build/power_core/tile";
    end
    foreach (tile_ports[index]) begin
      tile_ports[index] = $fopen($sformatf("%s_%0d_ports.txt", tile_prefix, index), "w");
      if (tile_ports[index] == 0) begin
        $fatal(1, "cannot write %s_%0d_ports.txt", tile_prefix, index);
      end
    end
  end

  // Ports of the tiles at every falling edge of clk, with a flag for each tile whose clock rose
  // half a period before. The replays place that edge exactly there, so a tile clock may only
  // follow the rising edge of clk and at most once a cycle.
  always @(negedge bench.dut.clk) begin
    foreach (tile_rises[index]) begin
      if (tile_rises[index] > 1 || (tile_rises[index] == 1 && tile_rise_ns[index] != clock_rise_ns)) begin
        $fatal(1, "clock of tile %0d rose %0d times in the cycle from %0.3f ns, last at %0.3f ns",
          index, tile_rises[index], clock_rise_ns, tile_rise_ns[index]);
      end
      tile_edges[index] = tile_rises[index] == 1;
      tile_rises[index] = 0;
    end
    $fwrite(tiles, "%0.3f %h %h %h\n", $realtime, tile_inputs, tile_outputs, tile_edges);
    `TILE_PORTS(0, u_tile_0)
    `TILE_PORTS(1, u_tile_1)
    `TILE_PORTS(2, u_tile_2)
    `TILE_PORTS(3, u_tile_3)
    `TILE_PORTS(4, u_tile_4)
    `TILE_PORTS(5, u_tile_5)
    `TILE_PORTS(6, u_tile_6)
    `TILE_PORTS(7, u_tile_7)
  end

  final begin
    $fclose(ports);
    $fclose(tiles);
    foreach (tile_ports[index]) begin
      $fclose(tile_ports[index]);
    end
  end

endmodule
