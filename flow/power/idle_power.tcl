source flow/lib/flow.tcl

# one window a session, at the typical corner
set window $::env(WINDOW)
set power_dir build/power

foreach file [liberty_files TT $vt_list] {
  read_liberty $file
}
set stage $::env(POWER_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# extracted parasitics of the final layout, else placed ones with the tree on M5 as it was built
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

read_vcd -scope dmma_tile_replay/dut $power_dir/$window.vcd

# the core stops the tile's clock in idle; its clock is stretched as in flow/power/idle_power_core.tcl
lassign $::env(CLOCK_WINDOW) cycles edges
set period [get_property [get_clocks clk] period]
if {$edges != $cycles} {
  set stretched [expr {$edges == 0 ? $period * $cycles * 1e9 : $period * $cycles / $edges}]
  create_clock -name clk -period $stretched -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
  set_propagated_clock [all_clocks]
}
report_activity_annotation > $power_dir/$window.annotation.rpt
report_activity_annotation -report_unannotated > $power_dir/$window.unannotated.rpt
report_power -digits 6 > $power_dir/$window.power.rpt
report_power -digits 6 -format json > $power_dir/$window.power.json

# registers that see clock edges, open gates and active tree buffers in the window
proc toggling {pins} {
  set count 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr count
    }
  }
  return $count
}

set registers [get_cells -filter "ref_name =~ SDFH*"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set tree_outputs {}
foreach cell [get_cells -filter "ref_name =~ *BUF*"] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[sta::is_clock $pin]} {
    lappend tree_outputs $pin
  }
}
set out [open $power_dir/$window.clock.rpt w]
puts $out [format "%-14s %5d of %5d clocked" registers [toggling [get_pins -of_objects $registers -filter "name == CLK"]] [llength $registers]]
puts $out [format "%-14s %5d of %5d open" "clock gates" [toggling [get_pins -of_objects $gates -filter "name == GCLK"]] [llength $gates]]
puts $out [format "%-14s %5d of %5d toggling" "tree buffers" [toggling $tree_outputs] [llength $tree_outputs]]
close $out
