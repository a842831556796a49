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

# The tile's views index their setup and hold constraints by the clock and data transitions at its
# pins, and their clock-to-output delays and output transitions by the clock transition and the
# load, over the range that the core presents. The indexes hold the session's own transitions (ideal
# edges) and load (4 fF), at which the tables repeat the model's figures. A view from flat timing
# keeps the model's scalar constraints and load tables.
set tables [expr {!$flat_session}]
set clock_transitions {0 30 60 120}
set data_transitions {0 40 100 200 400}
set output_loads {1 4 10 20 40}

# Each table point is a timing update with the transitions set at the ports, read from the ports'
# required times, which is exact for a port whose paths meet one clock, as the tile's do. A path
# search at each point would take 20 s. The point of the largest transitions is searched as well,
# and a table that misses it by more than 0.5 ps stops the session.
proc port_requireds {} {
  set clock_pin [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set figures {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${delay}_$transition]
        set arrival [get_property [sta::get_port_pin $port] arrival_${delay}_$transition]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        set figure [expr {$delay eq "max" ? -($slack + $arrival) : $arrival - $slack}]
        dict set figures [list [get_full_name $port] $transition $delay $clock_pin] $figure
      }
    }
  }
  return $figures
}

proc port_outputs {} {
  set clock_pin [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set figures {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach delay {max min} {
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${delay}_$transition]
        set slew [get_property $pin slew_${delay}_$transition]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        dict set figures [list [get_full_name $port] $transition $delay $clock_pin] [list $arrival $slew]
      }
    }
  }
  return $figures
}

if {$tables} {
  if {[llength [all_clocks]] != 1} {
    utl::error FLW 966 "tables of $design need exactly one clock, not [llength [all_clocks]]"
  }
  set clock_ports [get_ports [lmap source [get_property [lindex [all_clocks] 0] sources] {get_full_name $source}]]
  set data_ports [all_inputs -no_clocks]

  # setup and hold, with the derates
  set check_grid {}
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach data_transition $data_transitions {
      set_input_transition $data_transition $data_ports
      dict set check_grid [list $clock_transition $data_transition] [port_requireds]
    }
  }
  set far [list [lindex $clock_transitions end] [lindex $data_transitions end]]
  set searched_far [boundary_figures $data_ports {}]
  set_input_transition 0 [concat $clock_ports $data_ports]

  set worst_far 0.0
  set far_compared 0
  dict for {key figure} $searched_far {
    if {![dict exists $derated $key] || ![dict exists $check_grid $far $key]} {
      continue
    }
    set table [expr {[lindex [dict get $derated $key] 1] + [dict get $check_grid $far $key] - [dict get $check_grid {0 0} $key]}]
    incr far_compared
    if {abs([lindex $figure 1] - $table) > abs($worst_far)} {
      set worst_far [expr {[lindex $figure 1] - $table}]
      set worst_far_key $key
    }
  }
  if {!$far_compared || abs($worst_far) > 0.5} {
    utl::error FLW 967 [format "setup and hold tables of %s at %s ps: %d figures, %.2f ps off the path search%s" \
      $design [join $far /] $far_compared $worst_far [expr {[info exists worst_far_key] ? " ($worst_far_key)" : ""}]]
  }
}

unset_timing_derate
set plain [expr {$flat_session ? [slack_figures $searched] : [boundary_figures]}]
set plain_latencies [clock_latencies]

# clock to output, without the derates
if {$tables} {
  set output_grid {}
  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach load $output_loads {
      set_load $load [all_outputs]
      dict set output_grid [list $clock_transition $load] [port_outputs]
    }
  }

  # the point of the session's own transition and load repeats the path search
  set worst_output 0.0
  set outputs_compared 0
  dict for {key figure} $plain {
    if {[lindex $figure 0] ne "output"} {
      continue
    }
    set load [lsearch -exact -real -inline $output_loads [dict get $loads [lindex $key 0]]]
    if {$load eq "" || ![dict exists $output_grid [list 0 $load] $key]} {
      continue
    }
    set difference [expr {[lindex $figure 1] - [lindex [dict get $output_grid [list 0 $load] $key] 0]}]
    incr outputs_compared
    if {abs($difference) > abs($worst_output)} {
      set worst_output $difference
    }
  }
  if {!$outputs_compared || abs($worst_output) > 0.5} {
    utl::error FLW 968 [format "clock-to-output tables of %s: %d figures, %.2f ps off the path search" \
      $design $outputs_compared $worst_output]
  }
}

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
set tabled 0
set untabled {}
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
    set value [check_value $key [lindex $values 0]]
    set table [constraint_table $lines $key $value]
    if {$table eq ""} {
      set table [lreplace $lines end-1 end-1 [with_numbers $values_line [list $value]]]
    }
    return [list $table $table]
  }

  if {$name in {cell_rise cell_fall rise_transition fall_transition} && $type eq "rising_edge"} {
    set delay_table [string match cell_* $name]
    set late_key [list $pin $transition max $related]
    set early_key [list $pin $transition min $related]
    foreach key [list $late_key $early_key] {
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        if {$delay_table} {
          lappend unmatched $key
        }
        return [list $lines $lines]
      }
    }
    if {$delay_table} {
      incr ::placed_outputs 2
    }
    set late [output_table $lines $late_key [expr {!$delay_table}]]
    set early [output_table $lines $early_key [expr {!$delay_table}]]
    if {$late ne "" && $early ne ""} {
      return [list $late $early]
    }
    if {!$delay_table} {
      return [list $lines $lines]
    }
    set load [dict get $loads $pin]
    return [lmap key [list $late_key $early_key] {
      lreplace $lines end-1 end-1 [with_numbers $values_line [output_values $key $axis $values $load]]
    }]
  }
  return [list $lines $lines]
}

# two-dimensional tables over the transitions and loads of the measured points
proc table_lines {lines template index_1 index_2 rows} {
  regexp {^(\s+)(\w+)\(} [lindex $lines 0] -> indent name
  set text_rows [lmap row $rows {string cat \" [join [lmap number $row {format %.5f $number}] ,] \"}]
  return [list "$indent$name\($template\) \{" \
    "$indent  index_1(\"[join [lmap number $index_1 {format %.5f $number}] ,]\");" \
    "$indent  index_2(\"[join [lmap number $index_2 {format %.5f $number}] ,]\");" \
    "$indent  values([join $text_rows {, }]);" \
    "$indent\}"]
}

# a constraint over the clock and data transitions, through the arc's figure at ideal edges
proc constraint_table {lines key value} {
  global tables derated check_grid clock_transitions data_transitions
  if {!$tables || ![dict exists $derated $key]} {
    return ""
  }
  set rows {}
  foreach clock_transition $clock_transitions {
    set row {}
    foreach data_transition $data_transitions {
      set point [list $clock_transition $data_transition]
      if {![dict exists $check_grid $point $key]} {
        lappend ::untabled $key
        return ""
      }
      lappend row [expr {$value + [dict get $check_grid $point $key] - [dict get $check_grid {0 0} $key]}]
    }
    lappend rows $row
  }
  incr ::tabled
  return [table_lines $lines constraint_by_transitions $clock_transitions $data_transitions $rows]
}

# a clock-to-output delay (quantity 0) or output transition (1) over the clock transition and the load
proc output_table {lines key quantity} {
  global tables output_grid clock_transitions output_loads
  if {!$tables} {
    return ""
  }
  set rows {}
  foreach clock_transition $clock_transitions {
    set row {}
    foreach load $output_loads {
      set point [list $clock_transition $load]
      if {![dict exists $output_grid $point $key] || ![string is double -strict [lindex [dict get $output_grid $point $key] $quantity]]} {
        lappend ::untabled $key
        return ""
      }
      lappend row [lindex [dict get $output_grid $point $key] $quantity]
    }
    lappend rows $row
  }
  incr ::tabled
  return [table_lines $lines delay_by_transition_and_load $clock_transitions $output_loads $rows]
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
set templates 0
foreach line $outline {
  if {$tables && !$templates && [string match "  lu_table_template(*" $line]} {
    foreach {template variables index_1 index_2} [list \
        constraint_by_transitions {related_pin_transition constrained_pin_transition} $clock_transitions $data_transitions \
        delay_by_transition_and_load {input_net_transition total_output_net_capacitance} $clock_transitions $output_loads] {
      lappend out "  lu_table_template($template) \{" \
        "    variable_1 : [lindex $variables 0];" \
        "    variable_2 : [lindex $variables 1];" \
        "    index_1(\"[join [lmap number $index_1 {format %.5f $number}] ,]\");" \
        "    index_2(\"[join [lmap number $index_2 {format %.5f $number}] ,]\");" \
        "  \}"
    }
    set templates 1
  }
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
if {$tables && !$templates} {
  utl::error FLW 969 "the model of $design has no lu_table_template"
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
if {$tables} {
  puts $report [format "tables over clock transitions %s ps, data transitions %s ps, loads %s fF: %d tables" \
    [join $clock_transitions /] [join $data_transitions /] [join $output_loads /] $tabled]
  puts $report [format "setup and hold tables at %s ps against the path search: %d figures, largest difference %.4f ps%s" \
    [join $far /] $far_compared $worst_far [expr {[info exists worst_far_key] ? " ($worst_far_key)" : ""}]]
  puts $report [format "clock-to-output tables at the session's transition and load against the path search: %d figures, largest difference %.4f ps" \
    $outputs_compared $worst_output]
  set untabled [lsort -unique $untabled]
  puts $report "arcs left without tables, a point having no path: [llength $untabled]"
  foreach key $untabled {
    puts $report "  $key"
  }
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
