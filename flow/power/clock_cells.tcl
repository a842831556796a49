source flow/lib/flow.tcl

# Every cell of the clock trees of a final database, level by level from the clock ports, with its
# arrivals at SS on the extracted wires and the routed length of the net it drives. Arrivals are
# taken without derates, as in the clock tree check.
set corner SS
foreach file [liberty_files $corner $vt_list] {
  read_liberty $file
}
if {[info exists macros]} {
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
if {[info exists partition_liberty]} {
  read_liberty [dict get $partition_liberty $corner]
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
unset_timing_derate

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival {name side} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return NA
  }
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return NA
  }
  return [format %.2f $value]
}

# routed length of a net, each segment taken along its centre line
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NA
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set box [$shape getBox]
      set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
  }
  return [format %.2f [expr {$length / double($::dbu)}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set out [open $::env(CELLS) w]
puts $out "level\tinstance\tmaster\tparent\tinput_max\toutput_min\toutput_max\twire_um\tregisters\tmacros\tclock_loads\tclock"
set unrouted 0
foreach port $::env(CLOCK_PORTS) {
  set nets [list [list [[$block findBTerm $port] getNet] port 0]]
  while {[llength $nets]} {
    set following {}
    foreach entry $nets {
      lassign $entry net parent level
      incr level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] || [string match INV* $master] ||
            ([string match ICG* $master] && $pin eq "CLK")} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          set output_net [[$inst findITerm $output] getNet]

          # a dummy load of the tree builder drives nothing
          if {$output_net eq "NULL"} {
            puts $out [join [list $level [string map {\\ {}} [$inst getName]] $master [string map {\\ {}} $parent] \
              [arrival [pin_name $iterm] max] NA NA 0.00 0 0 0 $port] \t]
            continue
          }
          set registers 0
          set blocks 0
          set clock_loads 0
          foreach load [$output_net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set load_master [[$load getInst] getMaster]
            if {[$load_master isBlock]} {
              incr blocks
            } elseif {[string match SDF* [$load_master getName]] || [string match DFF* [$load_master getName]]} {
              incr registers
            } else {
              incr clock_loads
            }
          }
          set length [wire_length $output_net]
          if {$length eq "NA"} {
            incr unrouted
          }
          set name [$inst getName]
          puts $out [join [list $level [string map {\\ {}} $name] $master [string map {\\ {}} $parent] [arrival [pin_name $iterm] max] \
            [arrival $name/$output min] [arrival $name/$output max] $length $registers $blocks $clock_loads $port] \t]
          lappend following [list $output_net $name $level]
        } else {
          puts $out [join [list $level [string map {\\ {}} [$inst getName]] $master [string map {\\ {}} $parent] [arrival [pin_name $iterm] max] \
            [arrival [pin_name $iterm] min] [arrival [pin_name $iterm] max] NA 0 0 0 $port] \t]
        }
      }
    }
    set nets $following
  }
}
close $out
puts "clock nets without a routed wire: $unrouted"
if {$unrouted} {
  utl::error FLW 961 "$unrouted clock nets have no routed wire in $build/6_final.odb"
}
