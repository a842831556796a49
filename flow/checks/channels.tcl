source flow/$::env(BLOCK)/setup.tcl
set report $::env(REPORT)
set limit [expr {[info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 10.0}]
set required_gaps 7
file delete $report

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(BLOCK) || ![info exists partition_lef]} {
  utl::error FLW 1131 "$::env(DB) holds [$block getName], which is not $::env(BLOCK) or has no partition"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [file rootname [file tail $partition_lef]]

# tile row, west to east
set tiles {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend others $inst
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]

set lines {}
set failures {}
proc channel {kind west east width} {
  global lines failures limit
  lappend lines [format "%-10s %-16s %-16s %8.3f um" $kind $west $east $width]
  if {$width < 0} {
    lappend failures [format "%s and %s overlap by %.3f um" $west $east [expr {-$width}]]
  } elseif {$width > $limit} {
    lappend failures [format "channel between %s and %s is %.3f um" $west $east $width]
  }
}

lappend lines "channels of $::env(BLOCK) in $::env(DB), limit $limit um"
lappend lines [format "%-10s %-16s %-16s %11s" channel "west or above" "east or below" width]
set gaps 0
for {set index 1} {$index < [llength $tiles]} {incr index} {
  set west [lindex $tiles [expr {$index - 1}]]
  set east [lindex $tiles $index]
  if {[[$west getBBox] yMax] <= [[$east getBBox] yMin] || [[$east getBBox] yMax] <= [[$west getBBox] yMin]} {
    lappend failures "[$east getName] is not in the row of [$west getName]"
    continue
  }
  channel "tile" [$west getName] [$east getName] [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  incr gaps
}

# nearest macro under each tile
foreach tile $tiles {
  set box [$tile getBBox]
  set nearest ""
  foreach macro $others {
    set under [$macro getBBox]
    if {[$under xMax] <= [$box xMin] || [$under xMin] >= [$box xMax] || [$under yMax] > [$box yMin]} {
      continue
    }
    if {$nearest eq "" || [$under yMax] > [[$nearest getBBox] yMax]} {
      set nearest $macro
    }
  }
  if {$nearest eq ""} {
    lappend lines [format "%-10s %-16s %-16s" "below" [$tile getName] none]
    continue
  }
  channel "below" [$tile getName] [$nearest getName] [expr {([$box yMin] - [[$nearest getBBox] yMax]) / double($dbu)}]
}

if {$gaps < $required_gaps} {
  lappend failures "$gaps channels between $tile_master instances, expected $required_gaps"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "channel check FAILED" : "every channel within $limit um"}]

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
  utl::error FLW 1132 "[llength $failures] channel faults, see $report"
}
