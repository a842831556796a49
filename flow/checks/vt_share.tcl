set report $::env(REPORT)
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
file delete $report

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(BLOCK)} {
  utl::error FLW 1111 "$::env(DB) holds [$block getName], not $::env(BLOCK)"
}

# standard cells by threshold voltage, without fillers, decaps and taps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr left_out
    continue
  }
  dict incr counts $tag
  dict set areas $tag [expr {[dict get $areas $tag] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {!$cells} {
  utl::error FLW 1112 "no standard cells in $::env(DB)"
}

set lines {}
lappend lines "threshold voltage share of $::env(BLOCK) in $::env(DB), $left_out fillers, decaps and taps left out"
lappend lines [format "%-9s %8s %7s %12s %7s" flavor cells share "area um2" share]
dict for {tag count} $counts {
  lappend lines [format "%-9s %8d %6.1f%% %12.1f %6.1f%%" ${tag}VT $count [expr {100.0 * $count / $cells}] \
    [dict get $areas $tag] [expr {100.0 * [dict get $areas $tag] / $area}]]
}
lappend lines [format "%-9s %8d %7s %12.1f" all $cells "" $area]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  lappend lines [format "FAIL SLVT share %.1f%% of cells, limit %s%%" $share $limit]
} else {
  lappend lines [format "SLVT share %.1f%% of cells, within %s%%" $share $limit]
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$share > $limit} {
  utl::error FLW 1113 "SLVT share over the limit, see $report"
}
