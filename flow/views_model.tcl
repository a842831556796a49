# The timing model of one corner and mode from the timing session that sources this file: the model
# that write_timing_model writes, with the constraints' derates put back into its arcs, an early
# clock-to-output arc beside each late one and a when condition on scan_en for its mode. The session
# sets build, design, view, mode and placed, and has the design timed under the constraints.

# Every boundary figure that the model writes, measured on the constraints' worst path for each port,
# transition and clock: for an input its setup and hold constraint at the clock pin, for an output its
# latest and earliest clock-to-output delay from a clock edge at 0. An input path bounded by
# set_max_delay, which the constraints give only with -ignore_clock_latency (rst_n), gets its path
# delay plus the library setup, the quantity such a bound limits.
proc boundary_figures {{inputs all} {outputs all}} {
  if {$inputs eq "all"} {
    set inputs [all_inputs -no_clocks]
  }
  if {$outputs eq "all"} {
    set outputs [all_outputs]
  }
  set figures {}
  foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port $inputs {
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
    foreach port $outputs {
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

# In a flat session (flow/sta/views_flat.tcl) a path search from one input took from 0.3 s to
# minutes on the 300,000 cells of the core and its tiles, so the figures come from the ports' timing
# properties instead, which one timing update gives for every port. An output's figures are its
# latest and earliest arrivals, absolute. An input's setup figure is a constant of the constraints
# less its required time at the port (slack plus arrival), its hold figure the required time for
# hold less a constant, so the required times with the derates and without give each arc's derate
# offset exactly, as long as each port's paths meet one clock. The start arrival is left out, since
# the input delays count from the clock arrival at a reference pin, which the derates move too. Such
# an input figure is relative, kind "slack", and only its difference counts. Inputs bounded by
# set_max_delay and ports with arcs to more than one clock in the model get their path search.
proc slack_figures {searched} {
  set figures {}
  set clock_pins [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set output [expr {[get_property $port direction] eq "output"}]
    if {[get_full_name $port] in $searched} {
      continue
    }
    foreach delay {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${delay}_$transition]
        set arrival [get_property [sta::get_port_pin $port] arrival_${delay}_$transition]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        if {$output} {
          set figure [list output $arrival]
        } elseif {$delay eq "max"} {
          set figure [list slack [expr {-($slack + $arrival)}]]
        } else {
          set figure [list slack [expr {$arrival - $slack}]]
        }
        foreach clock_pin $clock_pins {
          dict set figures [list [get_full_name $port] $transition $delay $clock_pin] $figure
        }
      }
    }
  }
  set inputs [lmap name $searched {expr {[get_property [get_ports $name] direction] eq "input" ? [get_ports $name] : [continue]}}]
  set outputs [lmap name $searched {expr {[get_property [get_ports $name] direction] eq "output" ? [get_ports $name] : [continue]}}]
  if {[llength $searched]} {
    set figures [dict merge $figures [boundary_figures $inputs $outputs]]
  }
  return $figures
}

# inputs that a set_max_delay bounds, from the constraints as STA holds them
proc bounded_inputs {} {
  set file [file tempfile sdc .sdc]
  close $file
  write_sdc $sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  file delete $sdc
  regsub -all {\\\n\s*} $text " " text
  set ports {}
  foreach line [split $text \n] {
    if {[regexp {^set_max_delay .*-from (?:\[list )?\[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend ports {*}$names
    }
  }
  return [lsort -unique $ports]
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

# The model leaves out the constraints' derates. A setup or hold arc folds a late data path and an
# early clock path into one number, which no derate of the view's user can restore, so these arcs get
# the derates back below from figures measured with them and without; the user's constraints derate
# no check (they set cell and net delay derates only). A clock-to-output arc is a delay, which the
# user's cell delay derates of 5% derate as flat timing derates each cell and wire behind it, so it
# stays without derates. The sign-off tool requires those derates on every cell, the views' included.
set model $build/views/${design}_${view}_$mode.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model
set flat_session [expr {[info exists flat] && $flat}]
if {$flat_session} {
  # ports bounded by set_max_delay or with paths to more than one clock get the path search
  set handle [open $model]
  set related {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      dict set related $pin {}
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock_pin]} {
      dict lappend related $pin $clock_pin
    }
  }
  close $handle
  set searched [bounded_inputs]
  dict for {pin clock_pins} $related {
    if {[llength [lsort -unique $clock_pins]] > 1} {
      lappend searched $pin
    }
  }
  set searched [lsort -unique $searched]
  utl::info FLW 965 "path search from [llength $searched] ports: [join $searched {, }]; port slacks for the rest"
  set derated [slack_figures $searched]
} else {
  set derated [boundary_figures]
}
set derated_latencies [clock_latencies]
unset_timing_derate
set plain [expr {$flat_session ? [slack_figures $searched] : [boundary_figures]}]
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
# has none. Clock-to-output tables are moved to the plain figure at the port's load, the late one to
# the latest and an early one, which follows each late one, to the earliest. Each arc holds in its
# mode only, by a when condition on scan_en, which STA evaluates under case analysis; with scan_en
# free both modes' arcs apply. Arcs alike in all else are mapped by OpenSTA onto one, so the early arc
# differs from the late in its sdf_cond; STA takes the later of the two for max and the earlier for
# min.
set adjusted 0
set placed_outputs 0
set compared_plain 0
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
  if {$kind eq "slack"} {
    set offset [expr {$figure - $plain_figure}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
    return [expr {$value + $offset}]
  }
  incr ::compared_plain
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
  global plain
  set figure [lindex [dict get $plain $key] 1]
  set anchor [table_value $axis $values $load]
  return [lmap value $values {expr {$figure + $value - $anchor}}]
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
    incr ::placed_outputs 2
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
# read it, and without derates, as the clock tree is measured: it is the model's own figure, which
# the derates do not move. Its derated figures stand in the report. STA does not add it to the arcs.
proc latency_group {pin lines} {
  return $lines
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
# The model gives an output pin the capacitance of the block's own net behind the port, whose load
# its clock-to-output tables already carry, indexed by the external load alone. STA adds a pin's
# capacitance to the load of the net that it drives, so the user of the view counted that net twice:
# 12.1 fF on the core's scan_out[28], 34 ps at SS. Output pins are written without it.
set out {}
set output_pin 0
set cleared 0
foreach line $outline {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set output_pin 0
  } elseif {[info exists pin] && [regexp {^      direction : output;$} $line]} {
    set output_pin 1
  } elseif {[info exists pin] && $output_pin && [regexp {^      capacitance : ([-0-9.]+);$} $line -> capacitance]} {
    if {$capacitance != 0} {
      incr cleared
    }
    set line "      capacitance : 0.0000;"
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
puts $report [format "%s %s %s: %d setup and hold arcs derated, largest offset %.2f ps, %d plain figures within %.4f ps of the model; %d clock-to-output arcs without derates" \
  $design $view $mode $adjusted $worst_offset $compared_plain [expr {abs($worst_plain)}] $placed_outputs]
if {$flat_session} {
  puts $report "flat session: figures of [join $searched {, }] by path search, of every other port by its slacks with and without the derates"
}
puts $report "output pins written without their net's capacitance: $cleared"
puts $report "internal clock latency with derates (the view carries it without)"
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
