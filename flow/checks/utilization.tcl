source flow/$::env(BLOCK)/setup.tcl
set report $::env(REPORT)
set limit [expr {[info exists ::env(UTIL_LIMIT)] ? $::env(UTIL_LIMIT) : 70.0}]
file delete $report

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(BLOCK)} {
  utl::error FLW 1121 "$::env(DB) holds [$block getName], not $::env(BLOCK)"
}

# Taps count as cells, as in the usual definition. Fillers and decaps only fill what is left.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy])}]
set cells 0.0
set taps 0.0
set fill 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set free [expr {$free - max($width, 0) * double(max($height, 0))}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill [expr {$fill + $area}]
  } else {
    set cells [expr {$cells + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    }
  }
}
if {$cells == 0 || $free <= 0} {
  utl::error FLW 1122 "no standard cells or no free core area in $::env(DB)"
}
set measured [expr {100 * $cells / $free}]

set um2 [expr {double($dbu) * $dbu}]
set lines {}
lappend lines "standard-cell utilization of $::env(BLOCK) in $::env(DB)"
lappend lines [format "%-34s %12.1f um2" "core area less $macros macros" [expr {$free / $um2}]]
lappend lines [format "%-34s %12.1f um2" "standard cells, taps included" [expr {$cells / $um2}]]
lappend lines [format "%-34s %12.1f um2" "taps" [expr {$taps / $um2}]]
lappend lines [format "%-34s %12.1f um2" "fillers and decaps, left out" [expr {$fill / $um2}]]
lappend lines [format "%-34s %11.2f%%" utilization $measured]
if {[info exists utilization]} {
  lappend lines [format "the floorplan starts at %g%%, and the tree and the repairs add cells later" [expr {100 * $utilization}]]
}
if {$measured > $limit} {
  lappend lines [format "FAIL utilization %.2f%%, limit %s%%" $measured $limit]
} else {
  lappend lines [format "utilization within %s%%" $limit]
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$measured > $limit} {
  utl::error FLW 1123 "utilization over the limit, see $report"
}
