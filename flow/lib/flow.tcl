source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set build build/$::env(BLOCK)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# the kit's FF view of the RVT SIMPLE cells is a later release, whose arcs are split unlike the SS view's
suppress_message STA 1111
source $platform_dir/liberty_suppressions.tcl

proc read_libraries {} {
  global vt_list platform_dir
  define_corners ss ff
  foreach file [liberty_files SS $vt_list] {
    read_liberty -corner ss $file
  }
  foreach file [liberty_files FF $vt_list] {
    read_liberty -corner ff $file
  }

  # SRAMs have one typical view for both corners, hardened partitions a view each
  if {[info exists ::macros]} {
    foreach macro $::macros {
      read_liberty -corner ss $platform_dir/lib/NLDM/$macro.lib
      read_liberty -corner ff $platform_dir/lib/NLDM/$macro.lib
    }
  }
  if {[info exists ::partition_liberty]} {
    read_liberty -corner ss [dict get $::partition_liberty SS]
    read_liberty -corner ff [dict get $::partition_liberty FF]
  }
}

# an object that the constraints name and the design lacks stops the run
proc read_constraints {args} {
  rename ::sta::sta_warn ::sta::sta_warn_flow
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error FLW 901 "constraint names a missing object: $message"
    }
    ::sta::sta_warn_flow $id $message
  }
  set failed [catch {
    foreach file $args {
      read_sdc $file
    }
  } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_flow ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

proc set_layers {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

proc load_design {stage} {
  global build sdc_func
  read_libraries
  read_db $build/$stage.odb
  read_constraints $sdc_func
  set_layers
}

proc save_design {stage} {
  global build
  write_db $build/$stage.odb
}

# setup at SS, hold at FF, worst paths, electrical violations and the share of each threshold voltage
proc report_stage {stage} {
  global build vt_list
  set file $build/reports/$stage.rpt
  set summary [list \
    "setup WNS ss" [sta::worst_slack -max -corner ss] \
    "setup TNS ss" [sta::total_negative_slack -max -corner ss] \
    "hold WNS ff" [sta::worst_slack -min -corner ff] \
    "hold TNS ff" [sta::total_negative_slack -min -corner ff]]
  # the fanout count crashes OpenSTA unless a check report has run first in the session
  report_check_types -max_slew -max_capacitance -max_fanout > /dev/null
  set violations [list \
    "slew violations" [sta::max_slew_violation_count] \
    "cap violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts {}
  set cells 0
  set area 0.0
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr cells
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match SDFH* [$master getName]]} {
      regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register
      regsub -all {\[[0-9]+\]} $register {[*]} register
      set pin [get_pins [$inst getName]/D]
      set slack [get_property $pin slack_max]
      if {![dict exists $groups $register] || $slack < [lindex [dict get $groups $register] 0]} {
        dict set groups $register [list $slack [get_full_name $pin]]
      }
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
  set out [open $file w]
  foreach {name value} $summary {
    puts $out [format "%-18s %10.1f ps" $name $value]
  }
  foreach {name value} $violations {
    puts $out [format "%-18s %10d" $name $value]
  }
  puts $out [format "%-18s %10d" cells $cells]
  puts $out [format "%-18s %10.1f um2 (%.1f%% of the core)" area $area $utilization]
  foreach vt $vt_list {
    set number [expr {[dict exists $counts [vt_tag $vt]] ? [dict get $counts [vt_tag $vt]] : 0}]
    puts $out [format "%-18s %10d (%.1f%%)" "$vt cells" $number [expr {100.0 * $number / max($cells, 1)}]]
  }
  set ranked [lsort -real -index 1 [lmap {register worst} $groups {list $register {*}$worst}]]
  puts $out "\nworst setup slack at each register"
  foreach entry [lrange $ranked 0 29] {
    lassign $entry register slack
    puts $out [format "%10.1f ps  %s" $slack $register]
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  foreach entry [lrange $ranked 1 4] {
    report_checks -path_delay max -corner ss -to [lindex $entry 2] -digits 1 >> $file
  }
  report_checks -path_delay max -corner ss -format end -group_path_count 100 >> $file
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay min -corner ff -format end -group_path_count 20 >> $file
  set out [open $file]
  puts [read $out]
  close $out
}
