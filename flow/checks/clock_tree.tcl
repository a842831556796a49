source flow/lib/flow.tcl

set report $::env(REPORT)
set limits {
  dmma_tile {clock clk insertion 350 skew 80 plan_insertion 300 plan_skew 60}
  dmma_core {clock clk insertion 595 skew 100 plan_insertion 520 plan_skew 90}
}
set limit [dict get $limits $design]
foreach {name variable} {insertion INSERTION_LIMIT_PS skew SKEW_LIMIT_PS} {
  if {[info exists ::env($variable)]} {
    dict set limit $name $::env($variable)
  }
}
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : ""}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $::env(DB) $parasitics] {
  if {$file ne "" && ![file exists $file]} {
    utl::error FLW 1101 "$file is missing"
  }
}

# Each corner and mode is measured in a child session of this script, because the constraints can be
# read only once in a session and several corners in one session can mix generated clock latencies.
if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) corner mode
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
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_constraints [set sdc_$mode]
  set_layers

  # OpenSTA passes no rising edge through a clock gate whose SE is held high, so in shift the enable
  # is held at the scan flops alone and the gates stay open to the tree
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
  }
  if {$parasitics eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }

  # The budgets carry OCV apart from skew, so the tree is measured without the derates.
  unset_timing_derate

  # internal latency of the hardened partition, from its view
  set partition ""
  set internal {min 0.0 max 0.0}
  if {[info exists partition_liberty]} {
    set file [open [dict get $partition_liberty $corner]]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {\n\s*cell\s*\(\s*"?(\w+)} $text -> partition]} {
      utl::error FLW 1102 "[dict get $partition_liberty $corner] has no 1ps time unit or no cell"
    }
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 1103 "[dict get $partition_liberty $corner] has no ${side}_clock_tree_path"
      }
      dict set internal $side $value
    }
  }

  # sinks: flop clock pins and macro clock pins, a partition's pin at its internal earliest and latest
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set result [dict create partition [list $partition [dict get $internal min] [dict get $internal max]] clocks {}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set skipped 0
    set missing {}
    set partition_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match SDF* $cell] && ![string match DFF* $cell] && $cell ni $macro_masters} {
        incr skipped
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing [get_full_name $pin]
        continue
      }
      if {$cell eq $partition} {
        lappend partition_pins $arrival
        lappend sinks [list [expr {$arrival + [dict get $internal min]}] "[get_full_name $pin] internal min"]
        lappend sinks [list [expr {$arrival + [dict get $internal max]}] "[get_full_name $pin] internal max"]
      } else {
        lappend sinks [list $arrival [get_full_name $pin]]
      }
    }
    if {![llength $sinks]} {
      utl::error FLW 1104 "$name reaches no register with a rising edge in $corner $mode"
    }
    set sinks [lsort -real -index 0 $sinks]
    set entry [list sinks [expr {[llength $sinks] - [llength $partition_pins]}] skipped $skipped missing [list [llength $missing] [lindex $missing 0]] \
      earliest [lindex $sinks 0] latest [lindex $sinks end]]
    if {[llength $partition_pins]} {
      lappend entry partition_pins [list [tcl::mathfunc::min {*}$partition_pins] [tcl::mathfunc::max {*}$partition_pins]]
    }
    dict set result clocks $name $entry
  }

  # slew at every pin of the clock network
  set worst {0.0 ""}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  if {[lindex $worst 1] eq ""} {
    utl::error FLW 1105 "no clock network pins found"
  }
  dict set result slew $worst

  set out [open $::env(CLOCK_RESULT) w]
  puts $out $result
  close $out
  exit
}

# sessions
file delete $report
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {SS TT FF}}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func shift}}]
set results {}
set failures {}
foreach corner $corners {
  foreach mode $modes {
    set part [file rootname $report].$corner.$mode
    set ::env(CLOCK_SESSION) "$corner $mode"
    set ::env(CLOCK_RESULT) $part.result
    file delete $part.result
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >& $part.log}]} {
      lappend failures "$corner $mode could not be measured, see $part.log"
      continue
    }
    set file [open $part.result]
    dict set results "$corner $mode" [read $file]
    close $file
  }
}
unset ::env(CLOCK_SESSION) ::env(CLOCK_RESULT)

# report
set lines {}
lappend lines "clock tree of $design in $::env(DB), [expr {$parasitics eq "" ? "placement estimate" : $parasitics}]"
lappend lines "rising arrival at every flop and macro clock pin from the clock port, without OCV derates"
lappend lines [format "limits on %s: insertion %s ps at SS (plan %s), skew %s ps (plan %s), clock slew %s" \
  [dict get $limit clock] [dict get $limit insertion] [dict get $limit plan_insertion] \
  [dict get $limit skew] [dict get $limit plan_skew] [expr {$slew_limit eq "" ? "reported only" : "$slew_limit ps"}]]
lappend lines ""
lappend lines [format "%-6s %-6s %-6s %7s %9s %9s %7s" corner mode clock sinks earliest latest skew]
set sinks {}
dict for {session result} $results {
  lassign $session corner mode
  dict for {clock entry} [dict get $result clocks] {
    set earliest [lindex [dict get $entry earliest] 0]
    set latest [lindex [dict get $entry latest] 0]
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%-6s %-6s %-6s %7d %9.1f %9.1f %7.1f" $corner $mode $clock [dict get $entry sinks] $earliest $latest $skew]
    lappend sinks [format "%-6s %-6s %-6s latest %s, earliest %s" $corner $mode $clock \
      [lindex [dict get $entry latest] 1] [lindex [dict get $entry earliest] 1]]
    if {[dict exists $entry partition_pins]} {
      lassign [dict get $entry partition_pins] low high
      lassign [dict get $result partition] cell internal_min internal_max
      lappend sinks [format "%-6s %-6s %-6s %s clock pins %.1f to %.1f ps, internal latency %.1f to %.1f ps" \
        $corner $mode $clock $cell $low $high $internal_min $internal_max]
    }
    if {[dict get $entry skipped]} {
      lappend sinks "$corner $mode $clock: [dict get $entry skipped] other register clock pins left out"
    }
    lassign [dict get $entry missing] count first
    if {$count} {
      lappend failures "$count $clock sinks get no rising clock edge in $corner $mode, first $first"
    }
    if {$clock ne [dict get $limit clock]} {
      continue
    }
    if {$corner eq "SS" && $latest > [dict get $limit insertion]} {
      lappend failures [format "%s insertion %.1f ps at %s %s, limit %s ps" $clock $latest $corner $mode [dict get $limit insertion]]
    }
    if {$skew > [dict get $limit skew]} {
      lappend failures [format "%s skew %.1f ps at %s %s, limit %s ps" $clock $skew $corner $mode [dict get $limit skew]]
    }
  }
}
lappend lines "" {*}$sinks ""
dict for {session result} $results {
  lassign [dict get $result slew] slew pin
  lappend lines [format "worst clock slew %-9s %6.1f ps at %s" $session $slew $pin]
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend failures [format "clock slew %.1f ps at %s in %s, limit %s ps" $slew $pin $session $slew_limit]
  }
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock tree check FAILED" : "clock tree check passed"}]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
  utl::error FLW 1106 "[llength $failures] clock tree faults, see $report"
}
