source flow/sta/load.tcl

# The worst hold path of every endpoint of the core with its eight tiles, at one corner, with scan_en
# free as in hold repair. Each path is timed under the constraints' derates, with the derates on clock
# paths alone and without derates, and the delay of its hold buffers is summed.
proc progress {step} {
  puts "hold_paths_core: $step at [expr {[clock seconds] - $::start}] s"
  flush stdout
}

set start [clock seconds]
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
progress constrained

set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {![llength $path_ends]} {
  fail "no hold path under $limit ps"
}
progress "[llength $path_ends] endpoints under $limit ps"

# The worst hold path to one endpoint as report_checks gives it, with both clock paths expanded:
# slack, launch clock arrival (for an input port, the time its delay is referred to), capture clock
# arrival, clock reconvergence pessimism, library hold time, data arrival and the delay of the hold
# buffers on the path. Read from the report, because the path properties of capture clock arrivals
# crashed sta on this design.
proc path_figures {pin} {
  sta::redirect_string_begin
  report_checks -path_delay min -to $pin -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set startpoint ""
  regexp -line {^Startpoint: (\S+)} $text -> startpoint
  set figures [dict create startpoint $startpoint slack NA launch NA capture NA crpr 0.0 hold NA arrival NA buffers 0 buffer_delay 0.0]
  set section launch
  set last_time NA
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $line -> delay time]} {
      dict set figures launch $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin_name]} {
      set last_time $time
      if {$section eq "launch" && ($pin_name eq "$startpoint/CLK" || $pin_name eq "$startpoint/clk")} {
        dict set figures launch $time
      }
      if {$section eq "launch" && [regexp {^hold\d+/Y$} $pin_name]} {
        dict incr figures buffers
        dict set figures buffer_delay [expr {[dict get $figures buffer_delay] + $delay}]
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time] && $section eq "launch"} {
      dict set figures arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line] && $section eq "capture"} {
      dict set figures capture $last_time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures crpr $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> delay]} {
      dict set figures hold $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set figures slack $slack
    }
  }
  if {[dict get $figures slack] eq "NA" || [dict get $figures arrival] eq "NA"} {
    fail "unparsed hold report to [get_full_name $pin]"
  }
  return $figures
}

# paths inside one tile are the tile's own
set endpoints {}
foreach path_end $path_ends {
  set endpoint [get_property $path_end endpoint]
  set endpoint_name [get_full_name $endpoint]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  if {[regexp {^(u_tile_\d+)/} $endpoint_name -> tile] && [string match $tile/* $startpoint]} {
    continue
  }
  lappend endpoints $endpoint
}
progress "[llength $endpoints] endpoints outside the tiles"

set derated {}
foreach pin $endpoints {
  dict set derated [get_full_name $pin] [path_figures $pin]
}
progress "derated"

# the data derates at 1.0, then no derates
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay -data
  set_timing_derate -$side 1.0 -net_delay -data
}
set clock_only {}
foreach pin $endpoints {
  dict set clock_only [get_full_name $pin] [path_figures $pin]
}
progress "clock derates only"
unset_timing_derate
set nominal {}
foreach pin $endpoints {
  dict set nominal [get_full_name $pin] [path_figures $pin]
}
progress "no derates"

set out [open $::env(REPORT) w]
puts $out "endpoint\tstartpoint\tslack\tslack_clock_derates\tslack_no_derates\tlaunch_clock\tcapture_clock\tcrpr\thold_time\tdata_path\tlaunch_clock_derated\tcapture_clock_derated\tcrpr_derated\thold_buffer_delay\thold_buffers"
foreach pin $endpoints {
  set name [get_full_name $pin]
  set with [dict get $derated $name]
  set clock [dict get $clock_only $name]
  set free [dict get $nominal $name]
  set data NA
  if {[dict get $free launch] ne "NA"} {
    set data [expr {[dict get $free arrival] - [dict get $free launch]}]
  }
  puts $out [join [list $name [dict get $with startpoint] [dict get $with slack] [dict get $clock slack] [dict get $free slack] \
    [dict get $free launch] [dict get $free capture] [dict get $free crpr] [dict get $free hold] $data \
    [dict get $with launch] [dict get $with capture] [dict get $with crpr] \
    [dict get $with buffer_delay] [dict get $with buffers]] \t]
}
close $out
progress "[llength $endpoints] paths written"
