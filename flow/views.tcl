source flow/lib/flow.tcl

# one view a session: with several corners loaded, every model takes the slow clock-to-output
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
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
read_constraints $sdc_func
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

# the top derates the view's arcs as cell delays, so the view is written without derates
unset_timing_derate
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

# Without a tree the model's internal clock latency is the delay of unbuffered clock nets, which the
# top applies as a macro clock tree delay against ideal clocks. It is zeroed, so the tile is seen as
# it was timed, with ideal clocks.
if {$placed} {
  set file [open $build/views/${design}_$view.lib]
  set text [read $file]
  close $file
  set latency {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
  if {[regsub -all $latency $text {\10.00000\20.00000} text] != 2} {
    utl::error FLW 961 "the model of $design has no clock tree latency to clear"
  }
  set file [open $build/views/${design}_$view.lib w]
  puts -nonewline $file $text
  close $file
}
