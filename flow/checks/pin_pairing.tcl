source flow/lib/asap7.tcl
set report $::env(REPORT)
set pairs {a_in_ a_out_ dr_in_ dr_out_}
file delete $report

# pins as {edge {layer bottom top} ...}, from the abstract when LEF is given, else from the database
set pins {}
if {[info exists ::env(LEF)]} {
  set source $::env(LEF)
  read_lef $tech_lef
  read_lef $source
  set master [[ord::get_db] findMaster $::env(BLOCK)]
  if {$master eq "NULL"} {
    utl::error FLW 1141 "$source has no macro $::env(BLOCK)"
  }
  set left 0
  set right [$master getWidth]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes $box
      }
    }
    dict set pins [$mterm getName] $shapes
  }
} else {
  set source $::env(DB)
  read_db $source
  set block [ord::get_db_block]
  if {[$block getName] ne $::env(BLOCK)} {
    utl::error FLW 1141 "$source holds [$block getName], not $::env(BLOCK)"
  }
  set left [[$block getDieArea] xMin]
  set right [[$block getDieArea] xMax]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes $box
      }
    }
    dict set pins [$bterm getName] $shapes
  }
}
dict for {name shapes} $pins {
  set edge inside
  set boxes {}
  foreach box $shapes {
    if {[$box xMin] == $left} {
      set edge west
    } elseif {[$box xMax] == $right} {
      set edge east
    }
    lappend boxes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]]
  }
  dict set pins $name [list $edge [lsort $boxes]]
}

# each west pin against its east partner
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set paired 0
proc describe {pin} {
  global dbu
  lassign $pin edge boxes
  return [join [lmap box $boxes {format "%s %.3f um" [lindex $box 0] [expr {[lindex $box 1] / double($dbu)}]}] ", "]
}
foreach {west_prefix east_prefix} $pairs {
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {[string match $east_prefix* $name]} {
      set partner $west_prefix[string range $name [string length $east_prefix] end]
      if {![dict exists $pins $partner]} {
        lappend faults "$name has no west partner $partner"
      }
      continue
    }
    if {![string match $west_prefix* $name]} {
      continue
    }
    set partner $east_prefix[string range $name [string length $west_prefix] end]
    set west [dict get $pins $name]
    if {[lindex $west 0] ne "west"} {
      lappend faults "$name is on the [lindex $west 0] edge"
    }
    if {![dict exists $pins $partner]} {
      lappend faults "$name has no east partner $partner"
      continue
    }
    set east [dict get $pins $partner]
    if {[lindex $east 0] ne "east"} {
      lappend faults "$partner is on the [lindex $east 0] edge"
    }
    if {[lindex $west 1] ne [lindex $east 1]} {
      lappend faults "$name on [describe $west], $partner on [describe $east]"
      continue
    }
    incr paired
  }
}
if {!$paired && ![llength $faults]} {
  utl::error FLW 1142 "no pins named [join $pairs {, }] in $source"
}

set lines {}
lappend lines "west and east pins of $::env(BLOCK) in $source"
lappend lines "$paired pairs at the same offset and layer, [llength $faults] faults"
foreach fault $faults {
  lappend lines "FAIL $fault"
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $faults]} {
  utl::error FLW 1143 "[llength $faults] pin pairing faults, see $report"
}
