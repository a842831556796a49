source flow/lib/flow.tcl

# one window of one block a session, at the slow and the typical corner
set window $::env(WINDOW)
set power_dir $::env(POWER_CORE_OUT)
set name $::env(POWER_NAME)
set corners {ss tt}

define_corners {*}$corners
foreach corner $corners {
  set view [string toupper $corner]
  foreach file [liberty_files $view $vt_list] {
    read_liberty -corner $corner $file
  }
  if {[info exists macros]} {
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
  if {[info exists partition_liberty]} {
    read_liberty -corner $corner [dict get $partition_liberty $view]
  }
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# read_spef without -corner annotates the first corner only
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

read_vcd -scope $::env(POWER_SCOPE) $power_dir/$name.$window.vcd

# The power of a clock network follows its SDC clock, not the dump. A tile whose clock the
# core stopped in some cycles of the window therefore gets a clock whose period is stretched
# by the ratio of cycles to edges, with the high phase kept, and a clock that never rose a
# period beyond the reports' resolution.
if {$::env(CLOCK_WINDOW) ne ""} {
  lassign $::env(CLOCK_WINDOW) cycles edges
  set clock [get_clocks clk]
  set period [get_property $clock period]
  if {$edges == 0} {
    set stretched [expr {$period * $cycles * 1e9}]
  } else {
    set stretched [expr {$period * $cycles / $edges}]
  }
  if {$edges != $cycles} {
    create_clock -name clk -period $stretched -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
    set_propagated_clock [all_clocks]
  }
}
report_activity_annotation > $power_dir/$name.$window.annotation.rpt
report_activity_annotation -report_unannotated > $power_dir/$name.$window.unannotated.rpt
foreach corner $corners {
  report_power -scene $corner -digits 6 > $power_dir/$name.$window.$corner.power.rpt
  report_power -scene $corner -digits 6 -format json > $power_dir/$name.$window.$corner.power.json
}

# Registers that see clock edges, open gates and active tree buffers in the window. The
# threshold lies far below one transition in a window and far above a stopped tile clock.
proc toggling {pins} {
  set count 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 0] > 1e3} {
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
set out [open $power_dir/$name.$window.clock.rpt w]
if {$::env(CLOCK_WINDOW) ne ""} {
  puts $out [format "%-14s %5d of %5d cycles, period %.4g ns" "clock edges" $edges $cycles \
    [expr {[get_property [get_clocks clk] period] / 1000.0}]]
}
puts $out [format "%-14s %5d of %5d clocked" registers [toggling [get_pins -of_objects $registers -filter "name == CLK"]] [llength $registers]]
puts $out [format "%-14s %5d of %5d open" "clock gates" [toggling [get_pins -of_objects $gates -filter "name == GCLK"]] [llength $gates]]
puts $out [format "%-14s %5d of %5d toggling" "tree buffers" [toggling $tree_outputs] [llength $tree_outputs]]
close $out
