# {low high} spans in um that the supply straps of a layer cover across the given axis (x or y)
proc strap_spans {layer axis} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spans {}
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "y"} {
          lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        } else {
          lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# the first track of a layer at or after a position that keeps clear of the given strap spans
proc free_track {layer axis position spans clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  foreach track $tracks {
    set track [expr {$track / double($dbu)}]
    if {$track < $position} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$track > $low - $clearance && $track < $high + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $track
    }
  }
  utl::error FLW 920 "no free $layer track after $position"
}
