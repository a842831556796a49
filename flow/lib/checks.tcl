# check_setup reports nothing on a fully constrained design; options narrow it to some checks, and
# -allow names pins, or patterns, that may be reported, which drops a warning left without others
proc check_constraints {args} {
  set allowed {}
  set index [lsearch $args -allow]
  if {$index >= 0} {
    set allowed [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  utl::redirectStringBegin
  check_setup -verbose {*}$args
  set groups {}
  foreach line [split [string trim [utl::redirectStringEnd]] \n] {
    if {![string match "  *" $line]} {
      lappend groups [list $line {} 0]
      continue
    }
    lassign [lindex $groups end] header items dropped
    set name [string trim $line]
    if {$name in $allowed || [lsearch -exact [lmap pattern $allowed {string match $pattern $name}] 1] >= 0} {
      incr dropped
    } else {
      lappend items $line
    }
    lset groups end [list $header $items $dropped]
  }
  set lines {}
  foreach group $groups {
    lassign $group header items dropped
    if {$dropped && [llength $items]} {
      append header " $dropped of them allowed."
    }
    if {[llength $items] || !$dropped} {
      lappend lines $header {*}$items
    }
  }
  set report [join $lines \n]
  if {$report ne ""} {
    puts $report
    utl::error FLW 930 "check_setup is not clean"
  }
  utl::info FLW 931 "check_setup is clean"
}

proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 932 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      utl::error FLW 933 "$net fails check_power_grid"
    }
  }
  utl::info FLW 934 "every supply pin is connected and both grids pass"
}

# macros lie placed inside the core, on the manufacturing grid, in an allowed orientation and apart
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::warn FLW 935 "$name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 936 "$name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 937 "$name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      utl::warn FLW 938 "$name is in [$inst getOrient], allowed $orientations"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        utl::warn FLW 939 "$name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 940 "$faults macro placement faults"
  }
  utl::info FLW 941 "[llength $macros] macros placed legally"
}
