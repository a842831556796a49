module dmma_tile_replay;

  timeunit 1ns;
  timeprecision 1ps;

  reg clk = 1'b0;
  reg [212:0] inputs = 213'd0;
  wire [138:0] outputs;
  wire [3:0] scan_out;

  dmma_tile dut (
    .clk          (clk),
    .rst_n        (inputs[212]),
    .a_in_valid   (inputs[211]),
    .a_in_row     (inputs[210:209]),
    .a_in_init    (inputs[208]),
    .a_in_drain   (inputs[207]),
    .a_in_pop     (inputs[206]),
    .a_in_data    (inputs[205:142]),
    .dr_in_valid  (inputs[141]),
    .dr_in_open   (inputs[140]),
    .dr_in_tag    (inputs[139:137]),
    .dr_in_data   (inputs[136:73]),
    .fd_valid     (inputs[72]),
    .fd_kind      (inputs[71]),
    .fd_row       (inputs[70:69]),
    .fd_data      (inputs[68:5]),
    .scan_en      (inputs[4]),
    .scan_in      (inputs[3:0]),
    .a_out_valid  (outputs[138]),
    .a_out_row    (outputs[137:136]),
    .a_out_init   (outputs[135]),
    .a_out_drain  (outputs[134]),
    .a_out_pop    (outputs[133]),
    .a_out_data   (outputs[132:69]),
    .dr_out_valid (outputs[68]),
    .dr_out_open  (outputs[67]),
    .dr_out_tag   (outputs[66:64]),
    .dr_out_data  (outputs[63:0]),
    .scan_out     (scan_out)
  );

  string port_file;
  string vcd_file;
  real check_from_ns;
  real dump_start_ns;
  real dump_end_ns;
  integer ports;
  integer fields;
  real edge_ns;
  reg [212:0] next_inputs;
  reg [138:0] expected;
  integer clock_edge;
  integer cycles = 0;
  integer clock_edges = 0;
  integer window_cycles = 0;
  integer window_edges = 0;
  integer checked = 0;
  integer mismatches = 0;

  // activity of the whole netlist between the two times
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "no +vcd given");
    end
    if (!$value$plusargs("dump_start_ns=%f", dump_start_ns) || !$value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
      $fatal(1, "no dump window given");
    end
    $dumpfile(vcd_file);
    #(dump_start_ns);
    $dumpvars(0, dut);
    #(dump_end_ns - dump_start_ns);
    $dumpflush;
    $display("replay: %0d cycles, %0d clock edges, outputs checked on %0d, %0d mismatches", cycles, clock_edges,
      checked, mismatches);
    $display("replay: window of %0d cycles, %0d clock edges", window_cycles, window_edges);
    if (mismatches > 0 || checked == 0) begin
      $display("REPLAY FAIL");
    end else begin
      $display("REPLAY PASS");
    end
    $finish;
  end

  // Recorded tile inputs and outputs at each falling edge of the core's clock. The tile's clock
  // rises half a period earlier only where the record says it did, because the core may gate it.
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
      fields = $fscanf(ports, "%f %h %h %d\n", edge_ns, next_inputs, expected, clock_edge);
      if (fields != 4) begin
        $fatal(1, "port file ends at %0.3f ns", $realtime);
      end
      if (clock_edge != 0 && clock_edge != 1) begin
        $fatal(1, "clock edge %0d at %0.3f ns", clock_edge, edge_ns);
      end
      #(edge_ns - 0.625 - $realtime);
      if (clock_edge == 1) begin
        clk = 1'b1;
        clock_edges = clock_edges + 1;
      end
      if ($realtime >= dump_start_ns && $realtime < dump_end_ns) begin
        window_cycles = window_cycles + 1;
        window_edges = window_edges + clock_edge;
      end
      #(edge_ns - $realtime);
      clk = 1'b0;
      if (edge_ns >= check_from_ns) begin
        checked = checked + 1;
        if (outputs !== expected) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5) begin
            $display("mismatch at %0.3f ns: outputs %h, expected %h", edge_ns, outputs, expected);
          end
        end
      end
      inputs = next_inputs;
      cycles = cycles + 1;
    end
  end

endmodule
