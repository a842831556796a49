# DFFHQNx<n> and SDFHx<n> share drive, output polarity and clock edge
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} $name {SDFH\1} twin]} {
    return $master
  }
  return [[ord::get_db] findMaster $twin]
}

# The kit has no scan_replace, so each flop is rebuilt on its scan twin with its name and nets.
# Scan inputs share one tie-low net until the chains are stitched; repair_tie_fanout then splits it.
proc swap_scan_flops {enable_port tie_cell} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] scan_tie_low]
  set low [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $low
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $low
    incr count
  }
  utl::info FLW 910 "$count flops moved to their scan twins"
  return $count
}

# clock port that reaches a pin through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# tie cells and buffers left without a load once the chains take their nets
proc prune_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    prune_net $input
  }
}

proc compare_distance {distances first second} {
  set difference [expr {[dict get $distances $first] - [dict get $distances $second]}]
  expr {$difference < 0 ? -1 : $difference > 0}
}

proc synchronizer_flop {inst} {
  regexp {\.stage[12]\\?\[} [$inst getName]
}

# The flops of one clock are cut into balanced chains. With the serpentine order, they follow vertical
# strips of their bounding box, two strips a chain, so that each chain starts and ends near the south
# edge under it. With the fan order, each chain takes an equal share of the angle around the chains'
# ports and runs out along one half of it and back along the other, for ports that lie together.
# The last flop of a chain takes over the scan_out buffer from the RTL's tie.
proc stitch_scan_chains {clock chains {method serpentine}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set keys {}
  if {$method eq "serpentine"} {
    set strip_count [expr {2 * [llength $chains]}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set strip_width [expr {([tcl::mathfunc::max {*}$xs] - $left + 1) / double($strip_count)}]
    foreach flop $flops x $xs y $ys {
      set strip [expr {int(($x - $left) / $strip_width)}]
      set height [expr {$strip % 2 ? $top - $y : $y - $bottom}]
      lappend keys [list $strip $height $flop]
    }
    set order [lmap key [lsort -integer -index 0 [lsort -real -index 1 $keys]] {lindex $key 2}]
  } else {
    set port_xs {}
    set port_ys {}
    foreach chain $chains {
      foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend port_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend port_ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set port_x [expr {[tcl::mathop::+ {*}$port_xs] / double([llength $port_xs])}]
    set port_y [expr {[tcl::mathop::+ {*}$port_ys] / double([llength $port_ys])}]
    foreach flop $flops x $xs y $ys {
      lappend keys [list [expr {atan2($y - $port_y, $x - $port_x)}] [expr {hypot($x - $port_x, $y - $port_y)}] $flop]
    }
    set keys [lsort -real -index 0 $keys]
    set order [lmap key $keys {lindex $key 2}]
    set distances [dict create {*}[concat {*}[lmap key $keys {list [lindex $key 2] [lindex $key 1]}]]]
  }

  set count [llength $chains]
  set total [llength $order]
  set start 0
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set length [expr {$total / $count + ($index < $total % $count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    if {$method ne "serpentine"} {
      set half [expr {$length / 2}]
      set out [lsort -command [list compare_distance $distances] [lrange $members 0 [expr {$half - 1}]]]
      set back [lsort -decreasing -command [list compare_distance $distances] [lrange $members $half end]]
      set members [concat $out $back]
    }

    # a synchronizer flop never ends a chain
    set last [expr {$length - 1}]
    for {set position $last} {$position >= 0 && [synchronizer_flop [lindex $members $position]]} {incr position -1} {}
    if {$position < 0} {
      utl::error FLW 912 "scan chain $chain holds synchronizer flops only"
    }
    if {$position != $last} {
      set flop [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $flop
    }

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set input [$flop findITerm SI]
      set tie [$input getNet]
      $input disconnect
      prune_net $tie
      $input connect $source
      set output [$flop findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $source
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 913 "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    prune_net $tie
    $input connect $source
    lappend lengths $length
  }
  utl::info FLW 911 "$total $clock flops on chains [join $chains {, }], lengths [join [lsort -unique $lengths] { and }]"
}

# The scan input of the next flop, behind the buffers that placement put on a net; returns the
# flop, or the buffer that drives the port for the end of a chain
proc next_in_chain {net port_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output eq $port_net} {
            return $inst
          }
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# flops of a chain in shift order, the net ahead of the first, and the buffer that drives scan_out
proc chain_members {chain} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set source ""
  while {[llength $members] < 100000} {
    set next [next_in_chain $net $port_net]
    if {$next eq ""} {
      utl::error FLW 915 "scan chain $chain breaks after [llength $members] flops"
    }
    if {![string match SDFH* [[$next getMaster] getName]]} {
      return [list $source $members [$next findITerm A]]
    }
    if {![llength $members]} {
      set source [[$next findITerm SI] getNet]
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  utl::error FLW 918 "scan chain $chain does not end"
}

# Once the tree is built, each chain is stitched again in the same sequence of clock leaves, and
# within a leaf in its old order, so that a shift path crosses a leaf only where the chain leaves it.
# A shift path between two leaves carries their uncommon clock path, which hold repair then buffers.
proc stitch_by_leaf {chains} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set crossings_before 0
  set crossings_after 0
  foreach chain $chains {
    lassign [chain_members $chain] source members end_buffer
    # Steps over 60 um, where a chain turns or crosses a macro, stay as they are: the chain is
    # ordered by leaf between them, each stretch keeping its first and last flop.
    set stretches {}
    set stretch {}
    set previous ""
    foreach flop $members {
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        lassign $previous previous_x previous_y
        if {abs($x - $previous_x) + abs($y - $previous_y) > 60 * $dbu} {
          lappend stretches $stretch
          set stretch {}
        }
      }
      lappend stretch $flop
      set previous [list $x $y]
    }
    lappend stretches $stretch
    set order {}
    set previous ""
    foreach stretch $stretches {
      set leaves {}
      foreach flop [lrange $stretch 0 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
      }
      lappend order {*}[concat {*}[dict values $leaves]] [lindex $stretch end]
      foreach flop $stretch {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_before
        }
        set previous $leaf
      }
    }

    # a synchronizer flop never ends a chain
    set position [expr {[llength $order] - 1}]
    while {$position >= 0 && [synchronizer_flop [lindex $order $position]]} {
      incr position -1
    }
    if {$position < 0} {
      utl::error FLW 916 "scan chain $chain holds synchronizer flops only"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

    # a flop that keeps its predecessor keeps its scan input net and the buffers on it
    set predecessor {}
    set before ""
    foreach flop $members {
      dict set predecessor $flop $before
      set before $flop
    }
    set before ""
    foreach flop $order {
      if {[dict get $predecessor $flop] ne $before} {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect [expr {$before eq "" ? $source : [[$before findITerm QN] getNet]}]
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$before ne "" && $leaf ne [[[$before findITerm CLK] getNet] getName]} {
        incr crossings_after
      }
      set before $flop
    }
    if {$before ne [lindex $members end]} {
      $end_buffer disconnect
      $end_buffer connect [[$before findITerm QN] getNet]
    }
  }

  # buffers that drove a scan input alone are left without a load
  set removed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr found
      }
    }
    incr removed $found
    if {!$found} {
      break
    }
  }
  utl::info FLW 917 "chains [join $chains {, }] stitched by clock leaf: $crossings_before leaf crossings before, $crossings_after after, $removed buffers without a load removed"
}
