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

# Every boundary figure that the model writes, measured on the constraints' worst path for each port,
# transition and clock: for an input its setup and hold constraint at the clock pin, for an output its
# latest and earliest clock-to-output delay from a clock edge at 0. An input path bounded by
# set_max_delay, which the constraints give only with -ignore_clock_latency (rst_n), gets its path
# delay plus the library setup, the quantity such a bound limits.
proc boundary_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [all_inputs -no_clocks] {
      foreach delay {max min} {
        foreach transition {rise fall} {
          set path_end [find_timing_paths -path_delay $delay -${transition}_from $port -to $clock]
          if {$path_end eq ""} {
            continue
          }
          set start [[[$path_end path] start_path] arrival]
          set data [sta::time_sta_ui [expr {[$path_end data_arrival_time] - $start}]]
          set margin [sta::time_sta_ui [$path_end margin]]
          set latency [sta::time_sta_ui [$path_end target_clk_delay]]
          if {[$path_end is_path_delay]} {
            set figure [list path_delay [expr {$data + $margin}]]
          } elseif {$delay eq "max"} {
            set figure [list check [expr {$data - $latency + $margin}]]
          } else {
            set figure [list check [expr {$latency - $data + $margin}]]
          }
          dict set figures [list [get_full_name $port] $transition $delay $clock_pin] $figure
        }
      }
    }
    foreach port [all_outputs] {
      foreach delay {max min} {
        foreach transition {rise fall} {
          set path_end [find_timing_paths -path_delay $delay -from $clock -${transition}_to $port]
          if {$path_end ne ""} {
            dict set figures [list [get_full_name $port] $transition $delay $clock_pin] \
              [list output [sta::time_sta_ui [$path_end data_arrival_time]]]
          }
        }
      }
    }
  }
  return $figures
}

# minimum and maximum clock latency to the registers, macros' own trees included
proc clock_latencies {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  set latencies {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set clock_pin [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> transition]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> min max]} {
      dict set latencies [list $clock_pin $transition min] $min
      dict set latencies [list $clock_pin $transition max] $max
    }
  }
  return $latencies
}

# external load of each output, at which a clock-to-output table gives the measured figure
set loads {}
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui $load]
}

# The model leaves out the constraints' derates, which its arcs get back below from figures measured
# with them and without. The user of a view sets its cell's derates to 1.0 (constraints/dmma_core.*.sdc
# for the tile), so that the arcs are not derated twice.
set model $build/views/${design}_${view}_$mode.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
set derated [boundary_figures]
set derated_latencies [clock_latencies]
unset_timing_derate
set plain [boundary_figures]
set plain_latencies [clock_latencies]

# Liberty tables as the model writes them: a header line, then index_1 and values lines
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $axis $index [expr {$index + 1}]] low high
  lassign [lrange $values $index [expr {$index + 1}]] below above
  return [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
}
proc numbers {line} {
  regexp {"(.*)"} $line -> list
  return [lmap number [split $list ,] {string trim $number}]
}
proc with_numbers {line numbers} {
  regsub {"(.*)"} $line "\"[join [lmap number $numbers {format %.5f $number}] ,]\"" line
  return $line
}

# The model's arcs with the derates put back: setup and hold by the difference of the derated and the
# plain figure, and a bounded input's setup by its derated figure, without a hold arc, since the bound
# has none. Clock-to-output tables are anchored at the derated figure at the port's load and scaled
# about it as the figure is. An early clock-to-output arc follows each late one. Each arc holds in its
# mode only, by a when condition on scan_en, which STA evaluates under case analysis; with scan_en
# free both modes' arcs apply. Arcs alike in all else are mapped by OpenSTA onto one, so the early arc
# differs from the late in its sdf_cond; STA takes the later of the two for max and the earlier for
# min.
set adjusted 0
set off_model {}
set unmatched {}
set worst_plain 0.0
set worst_offset 0.0

proc check_value {key value} {
  global derated plain adjusted off_model unmatched worst_plain worst_offset
  if {![dict exists $derated $key] || ![dict exists $plain $key]} {
    lappend unmatched $key
    return $value
  }
  incr adjusted
  lassign [dict get $derated $key] kind figure
  if {$kind eq "path_delay"} {
    return $figure
  }
  set plain_figure [lindex [dict get $plain $key] 1]
  if {abs($plain_figure - $value) > 0.5} {
    lappend off_model [format "%s: model %.2f ps, plain figure %.2f ps" $key $value $plain_figure]
  }
  if {abs($plain_figure - $value) > abs($worst_plain)} {
    set worst_plain [expr {$plain_figure - $value}]
  }
  if {abs($figure - $plain_figure) > abs($worst_offset)} {
    set worst_offset [expr {$figure - $plain_figure}]
  }
  return [expr {$value + $figure - $plain_figure}]
}

proc output_values {key axis values load} {
  global derated plain
  set figure [lindex [dict get $derated $key] 1]
  set scale [expr {$figure / [lindex [dict get $plain $key] 1]}]
  set anchor [table_value $axis $values $load]
  return [lmap value $values {expr {$figure + $scale * ($value - $anchor)}}]
}

# a table of a timing group, for the late arc and the early one
proc table_arcs {pin type related lines} {
  global derated plain adjusted unmatched loads
  regexp {^\s+(\w+)\(\w+\) \{$} [lindex $lines 0] -> name
  set transition [expr {[string match *rise* $name] ? "rise" : "fall"}]
  foreach line $lines {
    if {[regexp {^\s+index_1\(} $line]} {
      set axis [numbers $line]
    } elseif {[regexp {^\s+values\(} $line]} {
      set values [numbers $line]
      set values_line $line
    }
  }

  if {$name in {rise_constraint fall_constraint}} {
    set key [list $pin $transition [expr {$type eq "setup_rising" ? "max" : "min"}] $related]
    set table [lreplace $lines end-1 end-1 [with_numbers $values_line [list [check_value $key [lindex $values 0]]]]]
    return [list $table $table]
  }

  if {$name in {cell_rise cell_fall} && $type eq "rising_edge"} {
    set late_key [list $pin $transition max $related]
    set early_key [list $pin $transition min $related]
    foreach key [list $late_key $early_key] {
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        lappend unmatched $key
        return [list $lines $lines]
      }
    }
    incr adjusted 2
    set load [dict get $loads $pin]
    return [lmap key [list $late_key $early_key] {
      lreplace $lines end-1 end-1 [with_numbers $values_line [output_values $key $axis $values $load]]
    }]
  }
  return [list $lines $lines]
}

proc timing_group {pin lines} {
  global derated mode
  set text [join $lines \n]
  regexp {timing_type : (\w+);} $text -> type
  set related ""
  regexp {related_pin : "([^"]+)";} $text -> related

  # a bounded input has no hold arc
  if {$type eq "hold_rising"} {
    set setup [list $pin rise max $related]
    if {[dict exists $derated $setup] && [lindex [dict get $derated $setup] 0] eq "path_delay"} {
      return {}
    }
  }

  lassign [dict get {func {"!scan_en" "scan_en == 1'b0"} shift {"scan_en" "scan_en == 1'b1"}} $mode] when sdf_cond
  set late {}
  set early {}
  set table {}
  foreach line $lines {
    if {[regexp {^        \w+\(\w+\) \{$} $line]} {
      set table [list $line]
      continue
    }
    if {[llength $table]} {
      lappend table $line
      if {$line eq "        \}"} {
        lassign [table_arcs $pin $type $related $table] late_table early_table
        lappend late {*}$late_table
        lappend early {*}$early_table
        set table {}
      }
      continue
    }
    lappend late $line
    lappend early $line
    if {[regexp {^(\s+)timing_type : } $line -> indent]} {
      lappend late "${indent}when : \"$when\";" "${indent}sdf_cond : \"$sdf_cond\";"
      lappend early "${indent}when : \"$when\";" "${indent}sdf_cond : \"$sdf_cond early\";"
    }
  }
  if {$type eq "rising_edge"} {
    return [concat $late $early]
  }
  return $late
}

# The internal clock latency is written for func alone, as clock tree builders and latency reports
# read it.
proc latency_group {pin lines} {
  global derated_latencies plain_latencies
  set text [join $lines \n]
  regexp {timing_type : (\w+)_clock_tree_path;} $text -> side
  set out {}
  foreach line $lines {
    if {[regexp {^        cell_(rise|fall)\(} $line -> transition]} {
    } elseif {[regexp {^\s+values\(} $line]} {
      set key [list $pin $transition $side]
      set offset [expr {[dict get $derated_latencies $key] - [dict get $plain_latencies $key]}]
      set line [with_numbers $line [list [expr {[lindex [numbers $line] 0] + $offset}]]]
    }
    lappend out $line
  }
  return $out
}

# timing groups of each pin of a model, and the model's lines with the groups left out
proc read_model {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set outline {}
  set groups {}
  set group {}
  foreach line $lines {
    regexp {^    pin\("(.+)"\) \{$} $line -> pin
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        dict lappend groups $pin $group
        set group {}
      }
    } else {
      lappend outline $line
    }
  }
  return [list $outline $groups]
}

# the shift session leaves its arcs for the func session, which writes the view with both
lassign [read_model $model] outline groups
file delete $model
set shift_arcs $build/views/${design}_${view}_shift_arcs.lib
set shift_groups {}
if {$mode eq "func"} {
  if {![file exists $shift_arcs]} {
    utl::error FLW 963 "no shift arcs in $shift_arcs: the shift session of $view comes first"
  }
  lassign [read_model $shift_arcs] shift_outline shift_groups
  file delete $shift_arcs
}
set out {}
foreach line $outline {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
  } elseif {$line eq "    \}" && [info exists pin]} {
    if {[dict exists $groups $pin]} {
      foreach group [dict get $groups $pin] {
        if {[string match "*_clock_tree_path;*" [join $group]]} {
          if {$mode eq "func"} {
            lappend out {*}[latency_group $pin $group]
          }
        } else {
          lappend out {*}[timing_group $pin $group]
        }
      }
    }
    if {[dict exists $shift_groups $pin]} {
      foreach group [dict get $shift_groups $pin] {
        lappend out {*}$group
      }
    }
    unset pin
  }
  lappend out $line
}
set file [open [expr {$mode eq "shift" ? $shift_arcs : "$build/views/${design}_$view.lib"}] w]
puts -nonewline $file [join $out \n]
close $file

# the plain figures repeat the model's own search, so a difference means the offsets are not its own
set report [open $build/reports/views_${view}_$mode.rpt w]
puts $report [format "%s %s %s: %d arcs derated, largest setup or hold offset %.2f ps, plain figures within %.4f ps of the model" \
  $design $view $mode $adjusted $worst_offset [expr {abs($worst_plain)}]]
puts $report "internal clock latency with derates"
dict for {key latency} $derated_latencies {
  puts $report [format "  %s %s %s %.2f ps" {*}$key $latency]
}
puts $report "plain figures off the model by more than 0.5 ps: [llength $off_model]"
foreach line $off_model {
  puts $report "  $line"
}
puts $report "arcs without a path under the constraints, left as written: [llength $unmatched]"
foreach key $unmatched {
  puts $report "  $key"
}
close $report
if {abs($worst_plain) > 0.5} {
  utl::error FLW 962 [format "a plain setup or hold figure of %s is %.2f ps off the model" $design $worst_plain]
}

if {$mode eq "shift"} {
  exit
}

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
