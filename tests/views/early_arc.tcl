set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/early_arc"}]
file mkdir $out

# EARLY_SDF_COND=0 writes the early arc without its sdf_cond, which OpenSTA then maps onto the late one
set distinct [expr {![info exists ::env(EARLY_SDF_COND)] || $::env(EARLY_SDF_COND)}]

proc arc {rise fall sdf_cond} {
  set text "      timing() \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
  if {$sdf_cond ne ""} {
    append text "        sdf_cond : \"$sdf_cond\";\n"
  }
  foreach {table values} [list cell_rise $rise rise_transition {10, 20} cell_fall $fall fall_transition {10, 20}] {
    append text "        $table\(load\) \{ values(\"$values\"); \}\n"
  }
  return "$text      \}\n"
}

# a block with a late and an early clock-to-output arc, and a wrapper
set file [open $out/block.lib w]
puts $file "library (block_lib) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1,fF);
  voltage_unit : \"1v\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1(\"1, 10\");
  }
  cell (block) {
    pin(clk) { direction : input; clock : true; capacitance : 1; }
    pin(d) {
      direction : input; capacitance : 1;
      timing() { related_pin : \"clk\"; timing_type : setup_rising;
        rise_constraint(scalar) { values(\"50\"); } fall_constraint(scalar) { values(\"50\"); } }
    }
    pin(q) {
      direction : output;
[arc {100, 190} {110, 200} {}][arc {80, 170} {90, 180} [expr {$distinct ? "early" : ""}]]    }
  }
}"
close $file
set file [open $out/wrapper.v w]
puts $file "module wrapper (clk, d, q);\n  input clk, d;\n  output q;\n  block view (.clk(clk), .d(d), .q(q));\nendmodule"
close $file

read_liberty $out/block.lib
read_verilog $out/wrapper.v
link_design wrapper
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_load 1 [get_ports q]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -cell_check
set_timing_derate -late 1.05 -cell_check

# late and early clock-to-output and the setup constraint: derated under the global derates alone,
# the arcs' own values under the cell's derate of 1.0
proc figures {} {
  set figures {}
  foreach delay {max min} {
    foreach transition {rise fall} {
      set path_end [find_timing_paths -path_delay $delay -${transition}_to [get_ports q]]
      lappend figures [format %.2f [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
  }
  set path_end [find_timing_paths -path_delay max -from [get_ports d]]
  lappend figures [format %.2f [sta::time_sta_ui [$path_end margin]]]
  return $figures
}
set failures 0
foreach {title expected} {
  "global derates" {105.00 115.50 76.00 85.50 52.50}
  "cell derate 1.0" {100.00 110.00 80.00 90.00 50.00}
} {
  if {$title eq "cell derate 1.0"} {
    foreach type {cell_delay cell_check} {
      set_timing_derate -early 1.0 -$type [get_lib_cells block_lib/block]
      set_timing_derate -late 1.0 -$type [get_lib_cells block_lib/block]
    }
  }
  set measured [figures]
  set status [expr {$measured eq $expected ? "pass" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-16s max rise, fall, min rise, fall, setup: %s (expected %s)" $status $title $measured $expected]
}
exit [expr {$failures > 0}]
