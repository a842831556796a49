source flow/lib/flow.tcl
source flow/sta/shift_case.tcl

# One corner a session: with several corners loaded, every model takes the slow clock-to-output. Each
# corner takes a session in the shift mode first and then one in func, which adds the shift arcs.
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir $build/views

if {$view ne "lef"} {
  foreach file [liberty_files $view $vt_list] {
    read_liberty $file
  }
  if {[info exists macros]} {
    foreach macro $macros {
      read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
  }
  if {[info exists partition_liberty]} {
    read_liberty [dict get $partition_liberty $view]
  }
}
read_db $build/$stage.odb

# abstract; the bloated obstructions stop at the last shape and include the implant layers, so
# they are replaced by the whole outline on the routing layers of the tile
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [format "0 0 %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      append obstructions "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
    }
  }
  append obstructions "  END\n"
  set file [open $build/views/$design.lef]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
    utl::error FLW 960 "no obstructions in the abstract of $design"
  }
  set file [open $build/views/$design.lef w]
  puts -nonewline $file $text
  close $file
  exit
}

# a view counts the port driver into every arc, so the constraints are read without it
set ::port_driver none
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]

# The user of a view loads its input pins, so the constraints' load on the input ports is removed.
# With it, the delays recalculated after write_timing_model at each table point differ by up to 3 ps
# from those before (fd_data[63] at SS).
set_load 0 [all_inputs]
if {$mode eq "shift"} {
  utl::info FLW 964 "[hold_scan_selects] scan selects held at 1 in place of scan_en"
}
set_layers

# placed databases have no tree and no extracted wires
set placed [expr {![file exists $build/$stage.spef]}]
if {$placed} {
  estimate_parasitics -placement
} else {
  read_spef $build/$stage.spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

source flow/views_model.tcl
