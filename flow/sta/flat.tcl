source flow/sta/load.tcl
source flow/sta/shift_case.tcl

proc progress {step} {
  puts "flat: $step at [expr {[clock seconds] - $::start}] s"
}

set start [clock seconds]
foreach name {MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set report $::env(REPORT)
if {$mode ni {func shift}} {
  fail "MODE is func or shift, not $mode"
}
if {$corner ni {SS TT FF}} {
  fail "CORNER is SS, TT or FF, not $corner"
}
set sdc constraints/dmma_core.$mode.sdc
require [list $tile_netlist $core_netlist $tile_spef $core_spef $sdc]

read_kit $corner
set tiles [read_netlists dmma_core]
progress linked
set annotation [read_parasitics dmma_core $tiles]
progress annotated

# budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_checked_sdc $sdc
if {$mode eq "shift"} {
  progress "[hold_scan_selects] scan selects held at 1"
}
progress constrained

# worst slack and total negative slack of every path group
proc first_slack {path_ends} {
  if {![llength $path_ends]} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

set groups {}
set worst {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set line [format "%-12s" $group]
  foreach delay {max min} {
    set wns [first_slack [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]]
    set tns 0.0
    foreach path_end [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    if {$wns eq ""} {
      append line [format " %10s %12s" - -]
    } else {
      append line [format " %10.1f %12.1f" $wns $tns]
      if {![dict exists $worst $delay] || $wns < [dict get $worst $delay]} {
        dict set worst $delay $wns
      }
    }
  }
  lappend groups $line
  progress "group $group"
}
foreach delay {max min} {
  if {![dict exists $worst $delay] || abs([dict get $worst $delay]) > 1e6} {
    fail "no [expr {$delay eq "max" ? "setup" : "hold"}] path is timed"
  }
}
set summary [format "flat %s %s setup_wns %.1f hold_wns %.1f" $mode $corner [dict get $worst max] [dict get $worst min]]

# worst path into the inputs and out of the outputs of each tile; a search through the clock pin as
# well takes half a minute a tile and finds no data path
proc boundary_pins {tile direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == $direction"] {
    if {[get_full_name $pin] ne "$tile/clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

set crossings {}
foreach tile $tiles {
  foreach direction {input output} {
    set line [format "%-10s %-7s" $tile $direction]
    foreach delay {max min} {
      set wns [first_slack [find_timing_paths -path_delay $delay -through [boundary_pins $tile $direction]]]
      if {$wns eq ""} {
        append line [format " %10s" -]
      } else {
        append line [format " %10.1f" $wns]
      }
    }
    lappend crossings $line
  }
}
progress "tile boundaries"

file mkdir [file dirname $report]
set out [open $report w]
puts $out "$summary\n"
puts $out "mode $mode, corner $corner, times in ps"
foreach file [list $core_netlist $core_spef $tile_netlist $tile_spef $sdc] {
  puts $out "  $file"
}
puts $out "\nparasitics"
puts $out [join $annotation \n]
puts $out [format "\n%-12s %10s %12s %10s %12s" "path group" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $out [join $groups \n]
puts $out [format "\n%-10s %-7s %10s %10s" tile side "setup WNS" "hold WNS"]
puts $out [join $crossings \n]
close $out

sta::redirect_file_append_begin $report
report_parasitic_annotation
foreach {delay title} {max setup min hold} {
  sta::report_line "\n$title, 10 worst paths"
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set limit [get_property [lindex $path_ends [expr {min(9, [llength $path_ends] - 1)}]] slack]
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -slack_max [expr {$limit + 0.01}] -format full_clock_expanded -fields {slew cap} -digits 1
}
foreach tile $tiles {
  foreach direction {input output} {
    foreach {delay title} {max setup min hold} {
      sta::report_line "\n$title, worst path through the ${direction}s of $tile"
      report_checks -path_delay $delay -through [boundary_pins $tile $direction] \
        -format full_clock_expanded -fields {slew cap} -digits 1
    }
  }
}
sta::redirect_file_end

puts $summary
