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
if {$block ni {dmma_tile dmma_core} || $mode ni {func shift} || $corner ni {SS TT FF} || $side ni {view tiles open flat}
    || ($side in {tiles open} && $block ne "dmma_core")} {
  fail "BLOCK is dmma_tile or dmma_core, MODE func or shift, CORNER SS, TT or FF, SIDE view, tiles (dmma_core), open (dmma_core) or flat"
}
file mkdir $out
set name $out/${block}_${mode}_$corner
set view [setting [expr {$block eq "dmma_core" ? "CORE_VIEWS" : "TILE_VIEWS"}] build/$block/views]/${block}_$corner.lib
set tile_view [setting TILE_VIEWS build/dmma_tile/views]/dmma_tile_$corner.lib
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
} elseif {$side eq "tiles"} {
  require [list $tile_view $core_netlist $core_spef]
  read_liberty $tile_view
  read_verilog $core_netlist
  link_design dmma_core
  read_spef $core_spef
} else {
  require [expr {$block eq "dmma_core" ? [list $tile_netlist $core_netlist $tile_spef $core_spef] : [list $tile_netlist $tile_spef]}]
  set tiles [read_netlists $block]

  # The open side is the flat netlist without the core's tie cells on tile inputs (u_tile_0 heads the
  # drain chain and its dr_in_data is tied low). Flat timing carries their constants into the tile and
  # drops the paths that they block, which a view, written without knowing the tile's neighbours,
  # keeps; the open side compares the tiles' tables alone. The cells are removed before anything is
  # timed, since OpenSTA does not propagate constants again after a netlist edit.
  if {$side eq "open"} {
    set ties {}
    foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set tile_loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {
          expr {[string match u_tile_* [get_full_name $load]] ? [get_full_name $load] : [continue]}
        }]
        if {[llength $tile_loads]} {
          lappend ties [list [get_full_name $cell] [get_property $cell ref_name] $tile_loads]
        }
      }
    }
    foreach tie $ties {
      delete_instance [lindex $tie 0]
    }
    set file [open $name.open_ties w]
    puts $file [join $ties \n]
    close $file
    puts "removed [llength $ties] tie cells on tile inputs"
  }
  read_parasitics $block $tiles
}

# constraints as the views are written with: no port driver, propagated clocks from the SPEF, no source latency
set ::port_driver none
read_checked_sdc constraints/$block.$mode.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# In shift the netlist's scan flops hold the constraints' scan_en, and the view holds it at its port,
# which selects the arcs that its shift session wrote with the same case analysis. The core with the
# tiles' views holds it at its scan flops and the tiles' pins.
if {$mode eq "shift" && $side in {tiles open flat}} {
  hold_scan_selects
}

# The view's setup and hold arcs carry its corner's derates, and the constraints derate its
# clock-to-output arcs as cell delays, as for every cell (flow/views_model.tcl).

# The tiles in the core, as the core is timed with their views: the core's netlist with the tile's
# view and the core's SPEF. Each input pin of a tile gets its slack for setup and hold, each output
# the latest and earliest arrival at the core's cells that it drives; an output that drives another
# tile alone is compared through that tile's input. The flat side takes the slack of the input at the
# cells behind it in the tile and the arrivals at the same cells of the core. Both sides are timed
# without clock reconvergence pessimism removal: OpenSTA's slack at a pin inside a path carries an
# approximate credit (u_tile_0/input2981/A for hold at SS: 215.7 ps, 151.9 ps by path search), and
# without the removal the two agree. A path from the core into a tile parts from the tile's clock
# before the tile's clock pin and has no credit to lose.
proc pin_values {pin quantities} {
  set values {}
  foreach quantity $quantities {
    set value [get_property $pin $quantity]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value -
    }
    lappend values $value
  }
  return $values
}

set tile_quantities {
  input {{setup rise slack_max_rise} {setup fall slack_max_fall} {hold rise slack_min_rise} {hold fall slack_min_fall}}
  output {{max rise arrival_max_rise} {max fall arrival_max_fall} {min rise arrival_min_rise} {min fall arrival_min_fall}}
}

proc tile_pins {} {
  set pins {}
  foreach tile [lsort -dictionary [lmap inst [get_cells -filter "ref_name == dmma_tile" *] {get_full_name $inst}]] {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set port [get_property $pin lib_pin_name]
      if {$port ni {clk VDD VSS}} {
        lappend pins [list $tile $port [get_property $pin direction]]
      }
    }
  }
  return $pins
}

if {$side eq "tiles"} {
  sta::set_crpr_enabled 0
  set lines {}
  foreach entry [tile_pins] {
    lassign $entry tile port direction
    set pin [get_pins $tile/$port]
    set clock_slew [get_property [get_pins $tile/clk] slew_max_rise]
    if {$direction eq "input"} {
      foreach quantity [dict get $tile_quantities input] slew [pin_values $pin {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}] {
        lassign $quantity figure transition property
        lappend lines [list $tile/$port $figure $transition [pin_values $pin [list $property]] $slew $clock_slew {}]
      }
      continue
    }

    # the core's cells on the output's net
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "input" && [get_property [get_cells -of_objects $load] ref_name] ne "dmma_tile"} {
        lappend loads [get_full_name $load]
      }
    }
    set net [get_nets -of_objects $pin]
    set load_cap [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]
    foreach quantity [dict get $tile_quantities output] {
      lassign $quantity figure transition property
      set arrivals [lmap load $loads {pin_values [get_pins $load] [list $property]}]
      set arrivals [lsearch -all -inline -not $arrivals -]
      set arrival [expr {[llength $arrivals] ? [tcl::mathfunc::[expr {$figure eq "max" ? "max" : "min"}] {*}$arrivals] : "-"}]
      lappend lines [list $tile/$port $figure $transition $arrival $load_cap $clock_slew $loads]
    }
  }

  # the view's constraint at the pin's own transitions, for the inputs with the largest
  set ranked {}
  foreach line $lines {
    lassign $line pin figure transition value slew
    if {$figure in {setup hold} && $value ne "-"} {
      lappend ranked [list $slew $pin $figure $transition]
    }
  }
  set checks {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 23] {
    lassign $entry slew pin figure transition
    set path_end [find_timing_paths -path_delay [expr {$figure eq "setup" ? "max" : "min"}] -${transition}_to [get_pins $pin]]
    if {$path_end ne ""} {
      dict set checks [list $pin $figure $transition] [sta::time_sta_ui [$path_end margin]]
    }
  }
  set lines [lmap line $lines {
    set key [lrange $line 0 2]
    linsert $line end [expr {[dict exists $checks $key] ? [dict get $checks $key] : "-"}]
  }]

  set file [open $name.tiles w]
  puts $file [join $lines \n]
  close $file
  exit
}

# The flat figure of a tile pin: for an input the worst slack of the cells that it drives in the tile,
# for an output the latest or earliest arrival at the core's cells that it drives.
proc flat_tile_value {pin figure transition loads} {
  global property_of
  set property [dict get $property_of [list $figure $transition]]
  if {$figure in {setup hold}} {
    set net [get_nets -quiet $pin]
    if {[llength $net] != 1} {
      fail "no net $pin inside the tile in the flat netlist"
    }
    set tile [lindex [split $pin /] 0]
    set cells [lmap load [get_pins -of_objects $net] {
      expr {[get_property $load direction] eq "input" && [string match $tile/* [get_full_name $load]] ? $load : [continue]}
    }]
    set values [lsearch -all -inline -not [lmap load $cells {pin_values $load [list $property]}] -]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
  }
  set values [lsearch -all -inline -not [lmap load $loads {
    set object [get_pins -quiet $load]
    if {$object eq ""} {
      fail "$load of $pin is not in the flat netlist"
    }
    pin_values $object [list $property]
  }] -]
  return [expr {[llength $values] ? [tcl::mathfunc::[expr {$figure eq "max" ? "max" : "min"}] {*}$values] : "-"}]
}
set property_of {}
foreach {direction quantities} $tile_quantities {
  foreach quantity $quantities {
    dict set property_of [lrange $quantity 0 1] [lindex $quantity 2]
  }
}

proc read_lines {file} {
  require [list $file]
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

if {$side eq "open"} {
  sta::set_crpr_enabled 0
  set lines {}
  foreach line [read_lines $name.tiles] {
    lassign $line pin figure transition view_value slew clock_slew loads
    lappend lines [list $pin $figure $transition [flat_tile_value $pin $figure $transition $loads]]
  }
  set file [open $name.open w]
  puts $file [join $lines \n]
  close $file
  exit
}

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

# The tiles' views in the core against the flat netlist, from the figures of the tiles side. Each
# figure is judged against the open side, the flat netlist without the core's tie cells on tile inputs,
# within the tolerance either way. Against the flat netlist with those cells, where their constants
# can only take paths away, a view may be pessimistic by any amount and optimistic by the tolerance.
if {$block eq "dmma_core"} {
  sta::set_crpr_enabled 0
  set tile_lines [read_lines $name.tiles]
  set opens {}
  foreach line [read_lines $name.open] {
    dict set opens [lrange $line 0 2] [lindex $line 3]
  }
  set ties [read_lines $name.open_ties]
  set tied_pins [concat {*}[lmap tie $ties {lindex $tie 2}]]

  set tile_rows {}
  set tile_failures {}
  set tile_compared 0
  set tile_untimed 0
  set tile_worst 0.0
  set tied_worst 0.0
  set tied_pathless 0
  foreach line $tile_lines {
    lassign $line pin figure transition view_value slew clock_slew loads check
    set key [list $pin $figure $transition]
    if {![dict exists $opens $key]} {
      fail "$pin $figure $transition is missing from $name.open"
    }
    set open_value [dict get $opens $key]
    set flat_value [flat_tile_value $pin $figure $transition $loads]

    set label [format "%-28s %-5s %-4s %8s %8s" $pin $figure $transition \
      [expr {$slew eq "-" ? "-" : [format %.1f $slew]}] [format %.1f $clock_slew]]
    if {$view_value eq "-" && $open_value eq "-"} {
      incr tile_untimed
      if {$flat_value ne "-"} {
        lappend tile_failures "$pin $figure $transition: timed with the core's tie cells only"
      }
      lappend tile_rows "$label [format {%10s %10s %10s %10s %10s %10s %10s}  - - - - - - -]  untimed on both sides"
      continue
    }
    if {$view_value eq "-" || $open_value eq "-"} {
      lappend tile_failures "$pin $figure $transition: timed on the [expr {$view_value eq "-" ? "flat" : "view"}] side only"
      continue
    }
    set difference [expr {$figure in {setup hold} ? $view_value - $open_value : $open_value - $view_value}]
    incr tile_compared
    if {abs($difference) > abs($tile_worst)} {
      set tile_worst $difference
      set tile_worst_key "$pin $figure $transition"
    }
    set status ""
    if {abs($difference) > $tolerance} {
      set status "over $tolerance ps"
      lappend tile_failures [format "%s %s %s: view %.1f, flat %.1f, difference %.1f ps" $pin $figure $transition $view_value $open_value $difference]
    }

    # with the tie cells: a view that is later in a maximum arrival or larger in a slack is optimistic
    if {$flat_value eq "-"} {
      incr tied_pathless
      set tied_difference -
      append status " no path with the tie cells"
    } else {
      set tied_difference [expr {$figure in {setup hold} ? $view_value - $flat_value : $flat_value - $view_value}]
      set optimism [expr {$figure eq "min" ? -$tied_difference : $tied_difference}]
      if {$optimism > $tolerance} {
        append status " optimistic with the tie cells"
        lappend tile_failures [format "%s %s %s: view %.1f, flat with the core's tie cells %.1f, optimistic by %.1f ps" \
          $pin $figure $transition $view_value $flat_value $optimism]
      }
      if {abs($tied_difference) > abs($tied_worst)} {
        set tied_worst $tied_difference
        set tied_worst_key "$pin $figure $transition"
      }
      set flat_value [format %.1f $flat_value]
      set tied_difference [format %.1f $tied_difference]
    }
    set flat_check [expr {$check eq "-" ? "-" : [format %.1f [expr {$check + $difference}]]}]
    set check [expr {$check eq "-" ? "-" : [format %.1f $check]}]
    lappend tile_rows "$label [format {%10.1f %10.1f %10s %10s %10.1f %10s %10s}  $view_value $open_value $check $flat_check \
      $difference $flat_value $tied_difference]  [string trim $status]"
  }

  if {!$tile_compared} {
    lappend tile_failures "no tile pin is timed on both sides"
  }
  set tile_summary [format "views_vs_flat dmma_tile in dmma_core %s %s: %d figures, %d failures, largest difference %.1f ps" \
    $mode $corner $tile_compared [llength $tile_failures] $tile_worst]
  if {[info exists tile_worst_key]} {
    append tile_summary " ($tile_worst_key)"
  }
  append tile_summary ", $tile_untimed untimed"
  append tile_summary [format "; with the core's %d tie cells, largest difference %.1f ps" [llength $ties] $tied_worst]
  if {[info exists tied_worst_key]} {
    append tile_summary " ($tied_worst_key)"
  }
  append tile_summary ", $tied_pathless without a path"
  set file [open $out/dmma_tile_in_core_${mode}_$corner.rpt w]
  puts $file "$tile_summary\n"
  puts $file "view $tile_view"
  puts $file "tolerance $tolerance ps, times in ps, loads in fF"
  puts $file "setup and hold: the slack at the tile's input pin, with the core's own transition at the pin and at"
  puts $file "its clock pin; in the flat netlist the worst slack of the cells that the pin drives in the tile"
  puts $file "max and min: the latest and earliest arrival at the core's cells that the output drives"
  puts $file "flat: the flat netlist without the core's [llength $ties] tie cells on tile inputs ([llength $tied_pins] pins),"
  puts $file "judged within the tolerance either way; tied flat: the flat netlist as built, whose constants can only"
  puts $file "take paths away, judged for optimism of the view alone"
  puts $file "check: for the inputs with the largest transitions, the view's constraint at the pin's transitions,"
  puts $file "and the constraint that flat timing implies; difference: flat less view, in the constraint or the arrival\n"
  puts $file "tie cells removed on the open side: [join [lmap tie $ties {lindex $tie 0}] { }]"
  puts $file "tile pins they drive: [join $tied_pins { }]\n"
  puts $file [format "%-28s %-5s %-4s %8s %8s %10s %10s %10s %10s %10s %10s %10s" pin figure edge "slew/load" "clk slew" \
    "view" "flat" "check" "flat check" difference "tied flat" "tied diff"]
  puts $file [join $tile_rows \n]
  if {[llength $tile_failures]} {
    puts $file "\nfailures"
    puts $file [join $tile_failures \n]
  }
  close $file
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
if {[info exists tile_summary]} {
  puts $tile_summary
  if {[llength $tile_failures]} {
    puts stderr [join [lrange $tile_failures 0 19] \n]
    if {[llength $tile_failures] > 20} {
      puts stderr "... [llength $tile_failures] in all, listed in $out/dmma_tile_in_core_${mode}_$corner.rpt"
    }
  }
}
if {[llength $failures]} {
  puts stderr [join [lrange $failures 0 19] \n]
  if {[llength $failures] > 20} {
    puts stderr "... [llength $failures] in all, listed in $name.rpt"
  }
  exit 1
}
if {[info exists tile_failures] && [llength $tile_failures]} {
  exit 1
}
