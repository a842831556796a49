source flow/lib/flow.tcl

# Hold slack of every endpoint at one corner, with scan_en free as in hold repair, under the
# constraints' derates, with the derates on clock paths alone and without any. What the clock
# derates take from a path's slack is 5% of its launch and capture clock paths below the point
# where they part, so that figure over 0.05 is the length of that uncommon clock path.
set corner [string toupper $::env(CORNER)]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 15.0}]
foreach file [liberty_files $corner $vt_list] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_liberty [dict get $partition_liberty $corner]
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_en]

# endpoints below the margin under the derates, with one path each
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $margin] {
  set pin [$path_end pin]
  if {![info exists seen([get_full_name $pin])]} {
    set seen([get_full_name $pin]) 1
    lappend endpoints $pin
  }
}

proc slacks {objects} {
  set result {}
  foreach object $objects {
    set slack [get_property $object slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set result [get_full_name $object] $slack
      set ::objects([get_full_name $object]) $object
    }
  }
  return $result
}

proc endpoint_class {name} {
  if {![llength [get_pins -quiet $name]]} {
    return output
  }
  set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if {$cell eq "dmma_tile"} {
    return tile_input
  }
  if {$cell eq "fakeram_256x64"} {
    return sram
  }
  if {[string match */ENA $name]} {
    return clock_gate
  }
  if {[string match */SI $name]} {
    return scan
  }
  if {[string match */D $name] || [string match */D\[* $name]} {
    return register
  }
  return other
}

set derated [slacks $endpoints]
set_timing_derate -early 1.0 -cell_delay -data
set_timing_derate -early 1.0 -net_delay -data
set_timing_derate -late 1.0 -cell_delay -data
set_timing_derate -late 1.0 -net_delay -data
set clock_only [slacks [lmap name [dict keys $derated] {set ::objects($name)}]]
unset_timing_derate
set underated [slacks [lmap name [dict keys $derated] {set ::objects($name)}]]

set out [open $::env(REPORT) w]
puts $out "corner $corner, hold margin $margin ps, scan_en free, times in ps"
puts $out "database $::env(DB)"
puts $out "\nendpoints under the margin with the constraints' derates, how many stay under it with the"
puts $out "derates on clock paths alone and without derates, and the mean cost of the clock derates"
puts $out [format "\n%-11s %9s %9s %9s %9s %9s" class derated "clock" "none" "clock" "uncommon"]
puts $out [format "%-11s %9s %9s %9s %9s %9s" "" "" "derates" "" "derate" "clock"]
set classes {}
dict for {name slack} $derated {
  set class [endpoint_class $name]
  set free [dict get $underated $name]
  set clock [dict get $clock_only $name]
  dict lappend classes $class [list $slack $clock $free $name]
}
set rows {}
foreach class [lsort [dict keys $classes]] {
  set entries [dict get $classes $class]
  set below {0 0 0}
  set clock_cost 0.0
  set counted 0
  foreach entry $entries {
    lassign $entry slack clock free
    foreach index {0 1 2} value [list $slack $clock $free] {
      if {$value < $margin} {
        lset below $index [expr {[lindex $below $index] + 1}]
      }
    }
    if {$slack < $margin} {
      set clock_cost [expr {$clock_cost + ($free - $clock)}]
      incr counted
    }
  }
  set mean_cost [expr {$counted ? $clock_cost / $counted : 0.0}]
  puts $out [format "%-11s %9d %9d %9d %9.1f %9.1f" $class {*}$below $mean_cost \
    [expr {$mean_cost / 0.05}]]
}
puts $out "\nworst 40 endpoints: slack derated, clock derates only, no derates, endpoint"
set all {}
dict for {class entries} $classes {
  lappend all {*}$entries
}
foreach entry [lrange [lsort -real -index 0 $all] 0 39] {
  puts $out [format "%9.1f %9.1f %9.1f  %s" {*}$entry]
}
close $out
