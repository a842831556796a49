source flow/sta/load.tcl

# The worst hold path of every endpoint of the core with its eight tiles, at one corner, with scan_en
# free as in hold repair. Each path is timed under the constraints' derates, with the derates on clock
# paths alone and without derates, and the delay of its hold buffers is summed.
set corner [string toupper $::env(CORNER)]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 40.0}]
set sdc constraints/dmma_core.func.sdc
require [list $tile_netlist $core_netlist $tile_spef $core_spef $sdc]
read_kit $corner
set tiles [read_netlists dmma_core]
read_parasitics dmma_core $tiles
set ::clock_tree_built 1
read_checked_sdc $sdc
unset_case_analysis [get_ports scan_en]

set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {![llength $path_ends]} {
  fail "no hold path under $limit ps"
}

proc hold_buffer_delay {path_end} {
  set delay 0.0
  set count 0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} $name] && [llength $previous]} {
      lassign $previous previous_name previous_arrival
      if {[regexp {^hold\d+/A$} $previous_name]} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
        incr count
      }
    }
    set previous [list $name $arrival]
  }
  return [list $delay $count]
}

proc launch_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

set rows {}
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  lassign [hold_buffer_delay $path_end] buffer_delay buffers
  dict set rows $endpoint [list $startpoint [get_property $path_end slack] $buffer_delay $buffers]
}
set endpoints [lmap name [dict keys $rows] {get_pins -quiet $name}]
set endpoints [lsearch -all -inline -not $endpoints {}]

# Slack again at each endpoint with the data derates at 1.0, then without derates; the path is
# found again for each, and for the latter its clock arrivals and data delay are kept.
proc slack_of {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return [list NA NA NA NA]
  }
  set launch [launch_arrival $path_end]
  set capture NA
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set capture [get_property $clock_pin arrival_max_rise]
  }
  return [list [get_property $path_end slack] $launch $capture [expr {[get_property $path_end data_arrival_time] - $launch}]]
}

foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay -data
  set_timing_derate -$side 1.0 -net_delay -data
}
set clock_only {}
foreach pin $endpoints {
  dict set clock_only [get_full_name $pin] [lindex [slack_of $pin] 0]
}
unset_timing_derate
set nominal {}
foreach pin $endpoints {
  dict set nominal [get_full_name $pin] [slack_of $pin]
}

set out [open $::env(REPORT) w]
puts $out "endpoint\tstartpoint\tslack\tslack_clock_derates\tslack_no_derates\tlaunch_clock\tcapture_clock\tdata_path\thold_buffer_delay\thold_buffers"
dict for {endpoint row} $rows {
  if {![dict exists $nominal $endpoint]} {
    continue
  }
  lassign $row startpoint slack buffer_delay buffers
  lassign [dict get $nominal $endpoint] free launch capture data
  puts $out [join [list $endpoint $startpoint $slack [dict get $clock_only $endpoint] $free $launch $capture $data $buffer_delay $buffers] \t]
}
close $out
puts "hold paths under $limit ps at $corner: [dict size $rows]"
