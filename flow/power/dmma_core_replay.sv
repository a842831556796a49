module dmma_core_replay;

  timeunit 1ns;
  timeprecision 1ps;

  reg [419:0] inputs = 420'd0;
  wire [292:0] outputs;
  wire [39:0] scan_out;

  dmma_core dut (
    .clk           (inputs[419]),
    .hclk          (inputs[418]),
    .rst_n         (inputs[417]),
    .cmd_valid     (inputs[416]),
    .cmd_data      (inputs[415:352]),
    .ld_valid      (inputs[351]),
    .ld_data       (inputs[350:95]),
    .res_ready     (inputs[94]),
    .hresetn       (inputs[93]),
    .ahb_hsel      (inputs[92]),
    .ahb_haddr     (inputs[91:80]),
    .ahb_htrans    (inputs[79:78]),
    .ahb_hwrite    (inputs[77]),
    .ahb_hsize     (inputs[76:74]),
    .ahb_hwdata    (inputs[73:42]),
    .ahb_hready    (inputs[41]),
    .scan_en       (inputs[40]),
    .scan_in       (inputs[39:0]),
    .cmd_ready     (outputs[292]),
    .ld_ready      (outputs[291]),
    .res_valid     (outputs[290]),
    .res_data      (outputs[289:34]),
    .ahb_hreadyout (outputs[33]),
    .ahb_hrdata    (outputs[32:1]),
    .ahb_hresp     (outputs[0]),
    .scan_out      (scan_out)
  );

  string port_file;
  string vcd_file;
  real check_from_ns;
  real dump_start_ns;
  real dump_end_ns;
  integer ports;
  integer fields;
  real event_ns;
  reg [419:0] next_inputs;
  reg [292:0] expected;
  integer cycles = 0;
  integer checked = 0;
  integer mismatches = 0;
  string tile_file;
  real tile_check_from_ns;
  integer tiles;
  real tile_ns;
  reg [1671:0] tile_expected;
  reg [1111:0] tile_next_outputs;
  reg [7:0] tile_expected_edges;
  integer tile_checked = 0;
  integer tile_mismatches = 0;
  integer tile_rises[8];
  reg [7:0] tile_edges;
  integer edges_checked = 0;
  integer edge_mismatches = 0;

  wire [1671:0] tile_inputs = {
    dut.u_tile_7.observed,
    dut.u_tile_6.observed,
    dut.u_tile_5.observed,
    dut.u_tile_4.observed,
    dut.u_tile_3.observed,
    dut.u_tile_2.observed,
    dut.u_tile_1.observed,
    dut.u_tile_0.observed
  };

  // rising edges at the clock pins of the tiles, behind the core's clock gate where it has one
  initial begin
    foreach (tile_rises[index]) begin
      tile_rises[index] = 0;
    end
  end

  always @(posedge dut.u_tile_0.clk) tile_rises[0] = tile_rises[0] + 1;
  always @(posedge dut.u_tile_1.clk) tile_rises[1] = tile_rises[1] + 1;
  always @(posedge dut.u_tile_2.clk) tile_rises[2] = tile_rises[2] + 1;
  always @(posedge dut.u_tile_3.clk) tile_rises[3] = tile_rises[3] + 1;
  always @(posedge dut.u_tile_4.clk) tile_rises[4] = tile_rises[4] + 1;
  always @(posedge dut.u_tile_5.clk) tile_rises[5] = tile_rises[5] + 1;
  always @(posedge dut.u_tile_6.clk) tile_rises[6] = tile_rises[6] + 1;
  always @(posedge dut.u_tile_7.clk) tile_rises[7] = tile_rises[7] + 1;

  // activity of the core and of the ports of its macros between the two times
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "no +vcd given");
    end
    if (!$value$plusargs("dump_start_ns=%f", dump_start_ns) || !$value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
      $fatal(1, "no dump window given");
    end
    $dumpfile(vcd_file);
    #(dump_start_ns);
    $dumpvars(2, dut);
    #(dump_end_ns - dump_start_ns);
    $dumpflush;
    $display("replay: %0d cycles, outputs checked on %0d, %0d mismatches", cycles, checked, mismatches);
    $display("replay: tile inputs checked on %0d, %0d mismatches", tile_checked, tile_mismatches);
    $display("replay: tile clock edges checked on %0d, %0d mismatches", edges_checked, edge_mismatches);
    if (mismatches > 0 || checked == 0 || tile_mismatches > 0 || tile_checked == 0 || edge_mismatches > 0
        || edges_checked == 0) begin
      $display("REPLAY FAIL");
    end else begin
      $display("REPLAY PASS");
    end
    $finish;
  end

  // recorded inputs applied at their times, outputs compared at every falling edge of clk
  initial begin
    if (!$value$plusargs("ports=%s", port_file)) begin
      $fatal(1, "no +ports given");
    end
    if (!$value$plusargs("check_from_ns=%f", check_from_ns)) begin
      check_from_ns = 0.0;
    end
    ports = $fopen(port_file, "r");
    if (ports == 0) begin
      $fatal(1, "cannot read %s", port_file);
    end
    forever begin
      fields = $fscanf(ports, "%f %h %h\n", event_ns, next_inputs, expected);
      if (fields != 3) begin
        $fatal(1, "port file ends at %0.3f ns", $realtime);
      end
      #(event_ns - $realtime);
      if (inputs[419] === 1'b1 && next_inputs[419] === 1'b0) begin
        cycles = cycles + 1;
        if (event_ns >= check_from_ns) begin
          checked = checked + 1;
          if (outputs !== expected) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5) begin
              $display("mismatch at %0.3f ns: outputs %h, expected %h", event_ns, outputs, expected);
            end
          end
        end
      end
      inputs = next_inputs;
    end
  end

  // The tiles play back their RTL outputs, which are registers, 20 ps after each rising edge of clk
  // like the scan flop model. Their inputs from the core netlist are compared at every falling edge,
  // and so are the edges at their clock pins since the last falling edge, from the first cycle on.
  initial begin
    if (!$value$plusargs("tiles=%s", tile_file)) begin
      $fatal(1, "no +tiles given");
    end
    if (!$value$plusargs("tile_check_from_ns=%f", tile_check_from_ns)) begin
      tile_check_from_ns = 0.0;
    end
    tiles = $fopen(tile_file, "r");
    if (tiles == 0) begin
      $fatal(1, "cannot read %s", tile_file);
    end
    forever begin
      fields = $fscanf(tiles, "%f %h %h %h\n", tile_ns, tile_expected, tile_next_outputs, tile_expected_edges);
      if (fields != 4) begin
        $fatal(1, "tile port file ends at %0.3f ns", $realtime);
      end
      #(tile_ns - 0.605 - $realtime);
      {
        dut.u_tile_7.playback,
        dut.u_tile_6.playback,
        dut.u_tile_5.playback,
        dut.u_tile_4.playback,
        dut.u_tile_3.playback,
        dut.u_tile_2.playback,
        dut.u_tile_1.playback,
        dut.u_tile_0.playback
      } = tile_next_outputs;
      #(tile_ns - $realtime);
      foreach (tile_rises[index]) begin
        tile_edges[index] = tile_rises[index] == 1;
        if (tile_rises[index] > 1) begin
          tile_edges[index] = 1'bx;
        end
        tile_rises[index] = 0;
      end
      edges_checked = edges_checked + 1;
      if (tile_edges !== tile_expected_edges) begin
        edge_mismatches = edge_mismatches + 1;
        if (edge_mismatches <= 5) begin
          $display("tile clock edge mismatch at %0.3f ns: edges %b, expected %b", tile_ns, tile_edges,
            tile_expected_edges);
        end
      end
      if (tile_ns >= tile_check_from_ns) begin
        tile_checked = tile_checked + 1;
        if (tile_inputs !== tile_expected) begin
          tile_mismatches = tile_mismatches + 1;
          if (tile_mismatches <= 5) begin
            $display("tile input mismatch at %0.3f ns: bits %h differ", tile_ns, tile_inputs ^ tile_expected);
          end
        end
      end
    end
  end

endmodule
