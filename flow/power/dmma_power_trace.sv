module dmma_power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  dmma_tb bench ();

  wire clk = bench.dut.clk;
  wire tile_clk = bench.dut.u_tile_0.clk;

  wire [212:0] tile_inputs = {
    bench.dut.u_tile_0.rst_n,
    bench.dut.u_tile_0.a_in_valid,
    bench.dut.u_tile_0.a_in_row,
    bench.dut.u_tile_0.a_in_init,
    bench.dut.u_tile_0.a_in_drain,
    bench.dut.u_tile_0.a_in_pop,
    bench.dut.u_tile_0.a_in_data,
    bench.dut.u_tile_0.dr_in_valid,
    bench.dut.u_tile_0.dr_in_open,
    bench.dut.u_tile_0.dr_in_tag,
    bench.dut.u_tile_0.dr_in_data,
    bench.dut.u_tile_0.fd_valid,
    bench.dut.u_tile_0.fd_kind,
    bench.dut.u_tile_0.fd_row,
    bench.dut.u_tile_0.fd_data,
    bench.dut.u_tile_0.scan_en,
    bench.dut.u_tile_0.scan_in
  };

  wire [138:0] tile_outputs = {
    bench.dut.u_tile_0.a_out_valid,
    bench.dut.u_tile_0.a_out_row,
    bench.dut.u_tile_0.a_out_init,
    bench.dut.u_tile_0.a_out_drain,
    bench.dut.u_tile_0.a_out_pop,
    bench.dut.u_tile_0.a_out_data,
    bench.dut.u_tile_0.dr_out_valid,
    bench.dut.u_tile_0.dr_out_open,
    bench.dut.u_tile_0.dr_out_tag,
    bench.dut.u_tile_0.dr_out_data
  };

  string port_file;
  int ports;
  int tile_rises = 0;

  // the core may gate the tile's clock, so its rising edges are counted apart
  always @(posedge tile_clk) begin
    tile_rises = tile_rises + 1;
  end

  // Port values at every falling edge of clk, which the gate-level run replays, with a flag for a
  // tile clock edge in the half period before.
  initial begin
    if (!$value$plusargs("ports=%s", port_file)) begin
      port_file = "build/power/tile_ports.txt";
    end
    ports = $fopen(port_file, "w");
    if (ports == 0) begin
      $fatal(1, "cannot write %s", port_file);
    end
    forever begin
      @(negedge clk);
      if (tile_rises > 1) begin
        $fatal(1, "tile clock rose %0d times in the cycle before %0.3f ns", tile_rises, $realtime);
      end
      $fwrite(ports, "%0.3f %h %h %0d\n", $realtime, tile_inputs, tile_outputs, tile_rises);
      tile_rises = 0;
    end
  end

  final begin
    $fclose(ports);
  end

endmodule
