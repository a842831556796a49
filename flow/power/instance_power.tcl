source flow/lib/flow.tcl

# power of every leaf instance of one block on one replay dump, at one corner
set corner [string toupper $::env(CORNER)]
set vcd $::env(VCD)
set table_file $::env(TABLE)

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
read_vcd -scope $::env(POWER_SCOPE) $vcd

# The pins of SRAMs and tiles are not checked, because their power does not depend on their pins'
# activity (the tile views carry none). Register clock pins on the ungated clock take the clock's
# own activity (origin clock). The dump has no activity for the SRAMs' read data, so the pins in its
# fan-out take none (origin unknown): their count, and those on the SRAM outputs themselves, are
# reported and limited by UNKNOWN_LIMIT. Any other origin than the dump stops the run.
proc from_macro {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set block_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$block_inst ne "NULL" && [[$block_inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
set origins {}
set examples {}
set from_macros 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  set block_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$block_inst ne "NULL" && [[$block_inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "unknown" && [from_macro $pin]} {
      incr from_macros
    }
    if {$origin ni {vcd constant clock unknown}} {
      incr unannotated
      if {[llength $examples] < 5} {
        lappend examples "[get_full_name $pin] ($origin)"
      }
    }
  }
}
close $table
report_power -digits 6
puts "instance pins $pins by activity origin: $origins; without activity on SRAM outputs $from_macros"
set unknown_limit [expr {[info exists ::env(UNKNOWN_LIMIT)] ? $::env(UNKNOWN_LIMIT) : 0}]
set unknown [expr {[dict exists $origins unknown] ? [dict get $origins unknown] : 0}]
if {$unknown > $unknown_limit} {
  utl::error FLW 962 "$unknown pins without activity, more than $unknown_limit"
}
if {$unannotated} {
  utl::error FLW 960 "$unannotated pins without activity from $vcd, such as [join $examples {, }]"
}
