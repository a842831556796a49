source flow/sta/load.tcl
source flow/sta/shift_case.tcl

foreach name {BLOCK MODE CORNER SIDE OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set block $::env(BLOCK)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set side $::env(SIDE)
set out $::env(OUT)
set tolerance [setting TOLERANCE 10]
if {$block ni {dmma_tile dmma_core} || $mode ni {func shift} || $corner ni {SS TT FF} || $side ni {view flat}} {
  fail "BLOCK is dmma_tile or dmma_core, MODE func or shift, CORNER SS, TT or FF, SIDE view or flat"
}
file mkdir $out
set name $out/${block}_${mode}_$corner
set view [setting [expr {$block eq "dmma_core" ? "CORE_VIEWS" : "TILE_VIEWS"}] build/$block/views]/${block}_$corner.lib
read_kit $corner

# The view is timed in a wrapper that takes the block's ports straight to one instance of it, so that
# the constraints apply to the view as the top applies them. Reading the tables of the view instead
# would have to repeat how STA picks and derates each arc.
if {$side eq "view"} {
  require [list $view]
  read_liberty $view
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {$cell eq ""} {
    fail "$view has no cell $block"
  }

  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set port [get_name $pin]
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    } elseif {![dict exists $buses $port]} {
      dict set buses $port {}
    }
    dict set directions [regsub {\[[0-9]+\]$} $port {}] [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $bus] $range$bus;"
    lappend connections ".$bus\($bus\)"
  }
  set file [open $name.wrapper.v w]
  puts $file "module ${block}_wrapper ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $block view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $name.wrapper.v
  link_design ${block}_wrapper
} else {
  require [expr {$block eq "dmma_core" ? [list $tile_netlist $core_netlist $tile_spef $core_spef] : [list $tile_netlist $tile_spef]}]
  set tiles [read_netlists $block]
  read_parasitics $block $tiles
}

# constraints as the views are written with: no port driver, propagated clocks from the SPEF, no source latency
set ::port_driver none
read_checked_sdc constraints/$block.$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# In shift the netlist's scan flops hold the constraints' scan_en, and the view holds it at its port,
# which selects the arcs that its shift session wrote with the same case analysis.
if {$mode eq "shift" && $side eq "flat"} {
  hold_scan_selects
}

# The view's setup and hold arcs carry its corner's derates, and the constraints derate its
# clock-to-output arcs as cell delays, as for every cell (flow/views_model.tcl).

# The slack at each port, and in the wrapper the figure of the worst path too: for an input the setup
# and hold constraint against the clock pin, for an output the clock-to-output delay (clock edges at 0).
# An input bounded by set_max_delay -ignore_clock_latency (rst_n) has no clock in its bound, so its
# figure is its path delay plus the library setup. A path from or to a port shares no clock path with
# its other end, so the port slack carries no reconvergence credit and equals the slack of the worst
# path.
set lines {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]

  # views written from a database list the supplies as plain inputs
  if {[get_full_name $port] in {VDD VSS}} {
    continue
  }
  foreach {delay quantity} [dict get {input {max setup min hold} output {max max min min}} $direction] {
    set slack [get_property $port slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend lines [list [get_full_name $port] $quantity - - -]
      continue
    }
    set figure -
    set kind -
    if {$side eq "view"} {
      set path_end [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $delay]
      if {$path_end ne "" && [$path_end is_path_delay]} {
        set kind bound
      }
      if {$path_end eq ""} {
        set slack -
      } elseif {$direction eq "input" && $kind eq "bound"} {
        set figure [sta::time_sta_ui [$path_end margin]]
      } elseif {$direction eq "input"} {
        set margin [sta::time_sta_ui [$path_end margin]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set figure [expr {$delay eq "max" ? $margin - $latency : $margin + $latency}]
      } else {
        set figure [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    lappend lines [list [get_full_name $port] $quantity $figure $slack $kind]
  }
}
set file [open $name.$side w]
puts $file [join $lines \n]
close $file
if {$side eq "view"} {
  exit
}

# The constraints are the same on both sides, so a figure and its slack add up to the same sum, and
# the flat figure follows from the view's figure and the difference of the slacks. A minimum
# clock-to-output delay rises with its slack, every other figure falls.
set file [open $name.view]
set view_lines [split [string trim [read $file]] \n]
close $file
set views {}
foreach line $view_lines {
  dict set views [lrange $line 0 1] [lrange $line 2 4]
}
set flats {}
foreach line $lines {
  dict set flats [lrange $line 0 1] [lindex $line 3]
}

# Why a port is timed on neither side, from the netlist and the constraints; a port left untimed
# for no reason found here fails the check.
proc untimed_reason {port quantity} {
  set object [get_ports $port]
  if {[sta::pin_case_logic_value [sta::get_port_pin $object]] in {0 1}} {
    return "held constant by case analysis"
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
    return "driven by a tie cell"
  }
  if {$quantity in {setup hold}} {
    if {![llength [get_fanout -from $object -flat -endpoints_only]]} {
      return "reaches no register or output"
    }
    set setup [find_timing_paths -from $object -path_delay max]
    if {$quantity eq "hold" && $setup ne "" && [$setup is_path_delay]} {
      return "bounded by set_max_delay, which has no hold side"
    }
  } elseif {![llength [get_fanin -to $object -flat -startpoints_only]]} {
    return "reached from no register or input"
  }
  return ""
}

# registers that the constraints leave without a clock, whose paths neither side times
set unclocked 0
set registers [all_registers -clock_pins]
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}

set rows {}
set failures {}
if {$unclocked} {
  lappend failures "$unclocked of [llength $registers] register clock pins have no clock in $mode"
}
set compared 0
set worst 0.0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $views] [dict keys $flats]]]] {
  lassign $key port quantity
  if {![dict exists $views $key] || ![dict exists $flats $key]} {
    set message "$port is in the [expr {[dict exists $views $key] ? "view" : "netlist"}] only"
    if {$message ni $failures} {
      lappend failures $message
    }
    continue
  }
  lassign [dict get $views $key] figure view_slack kind
  set flat_slack [dict get $flats $key]

  # in shift the netlist leaves scan_en free at the clock gates' test enables, and the view holds it
  if {$mode eq "shift" && $port eq "scan_en"} {
    lappend rows [format "%-20s %-6s %10s %10s %10s  untimed: %s" $port $quantity - - - \
      "held at 1 in shift; the netlist frees it at the clock gates' test enables only, to clock their registers in OpenSTA"]
    continue
  }

  # a port held by case analysis keeps a slack with no path behind it
  if {$figure eq "-" && $flat_slack ne "-"} {
    set from_or_to [expr {$quantity in {setup hold} ? "-from" : "-to"}]
    set delay [expr {$quantity in {setup max} ? "max" : "min"}]
    if {![llength [find_timing_paths $from_or_to [get_ports $port] -path_delay $delay]]} {
      set flat_slack -
    }
  }
  if {$figure eq "-" && $flat_slack eq "-"} {
    set reason [untimed_reason $port $quantity]
    if {$reason eq ""} {
      lappend failures "$port $quantity: timed on neither side, for no reason found"
      set reason "no reason found"
    }
    lappend rows [format "%-20s %-6s %10s %10s %10s  untimed: %s" $port $quantity - - - $reason]
    continue
  }
  if {$figure eq "-"} {
    lappend failures [format "%s %s: the view has no arc, the netlist has slack %.1f ps" $port $quantity $flat_slack]
    continue
  }
  if {$flat_slack eq "-"} {
    lappend failures [format "%s %s: the view gives %.1f ps, the netlist has no path" $port $quantity $figure]
    continue
  }
  set sign [expr {$quantity eq "min" ? 1 : -1}]
  set difference [expr {$sign * ($flat_slack - $view_slack)}]
  set flat [expr {$figure + $difference}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key "$port $quantity"
  }
  set status [expr {$kind eq "bound" ? "set_max_delay bound" : ""}]
  if {abs($difference) > $tolerance} {
    set status "over $tolerance ps"
    lappend failures [format "%s %s: view %.1f, flat %.1f, difference %.1f ps" $port $quantity $figure $flat $difference]
  }
  lappend rows [format "%-20s %-6s %10.1f %10.1f %10.1f  %s" $port $quantity $figure $flat $difference $status]
}

set summary [format "views_vs_flat %s %s %s: %d figures, %d failures, largest difference %.1f ps" \
  $block $mode $corner $compared [llength $failures] $worst]
if {[info exists worst_key]} {
  append summary " ($worst_key)"
}
set file [open $name.rpt w]
puts $file "$summary\n"
puts $file "view $view"
puts $file "tolerance $tolerance ps, times in ps"
puts $file "setup and hold are the constraints at an input, max and min the clock-to-output delays;"
puts $file "an input bounded by set_max_delay has its path delay plus the library setup as setup\n"
puts $file [format "%-20s %-6s %10s %10s %10s" port figure view flat difference]
puts $file [join $rows \n]
if {[llength $failures]} {
  puts $file "\nfailures"
  puts $file [join $failures \n]
}
close $file

puts $summary
if {[llength $failures]} {
  puts stderr [join [lrange $failures 0 19] \n]
  if {[llength $failures] > 20} {
    puts stderr "... [llength $failures] in all, listed in $name.rpt"
  }
  exit 1
}
