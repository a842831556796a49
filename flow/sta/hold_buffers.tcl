# Hold buffers of a database by what they feed: each chain of hold buffers is followed down to the
# first cells that are not hold buffers, named by master, or by pin for registers, SRAMs and tiles.
read_db $::env(DB)
set block [ord::get_db_block]

proc load_class {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq "dmma_tile"} {
    return "tile input"
  }
  if {[string match fakeram* $master]} {
    return "SRAM input"
  }
  if {[string match SDFH* $master]} {
    return "register $pin"
  }
  regsub {_ASAP7_75t_[A-Z]+$} $master {} master
  return $master
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  # the core's gate counter registers are named hold too
  if {![string match hold* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  incr total
  set classes {}
  set buffers [list $inst]
  for {set depth 0} {$depth < 50 && [llength $buffers]} {incr depth} {
    set next {}
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        lappend classes "output port"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match hold* [[$iterm getInst] getName]]} {
          lappend next [$iterm getInst]
        } else {
          lappend classes [load_class $iterm]
        }
      }
    }
    set buffers $next
  }
  dict incr counts [join [lsort -unique $classes] " + "]
}

set out [open $::env(REPORT) w]
puts $out "hold buffers in $::env(DB): $total, by the cells that their chain feeds"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $out [format "%6d  %s" $count $class]
}
close $out
