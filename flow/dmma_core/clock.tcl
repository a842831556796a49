source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

load_design 3_place
set_dont_use $dont_use_placed

# The tree builder puts SRAMs and tiles on one macro tree and balances it against the registers with
# long delay chains. Their clock pins are taken off for the build: the SRAMs are hung on the nearest
# leaf of the register tree afterwards, and the tiles get a branch of their own.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $macros} {
    set iterm [$inst findITerm clk]
    lappend srams [list $iterm [$iterm getNet]]
    $iterm disconnect
  } elseif {[$master isBlock]} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend tiles [list $x $y $iterm]
    $iterm disconnect
  }
}

# The core gate stops the top's registers, the SRAMs and the tiles while the core idles. It sits at
# the clock port in place of the register tree's root buffer: at the root's load an ICGx8DC is about
# as fast as the BUFx12 that it replaces (32 against 37 ps at 23 fF, SS), so the gate adds little
# insertion delay.
set core_gate [$block findInst u_gate_core.u_icg]
if {$core_gate eq "NULL"} {
  utl::error FLW 950 "the core clock gate u_gate_core.u_icg is missing"
}
set core_net [[$core_gate findITerm GCLK] getNet]
$core_gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_[vt_tag [lindex $vt_list 0]]]

# A clock gate whose registers spread along the core gets one subtree across the whole width, which
# the tree builder then balances against every other branch. Such a gate is copied, one copy for
# each group of at most max_sinks registers taken in order of x, each copy at its group's centre.
proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $::core_gate} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    set groups [expr {($count + $max_sinks - 1) / $max_sinks}]
    set size [expr {($count + $groups - 1) / $groups}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$gate getName]_split_$group"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$net getName]_split_$group"]
      [$copy findITerm GCLK] connect $gated
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $gated
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    set members [lrange $sinks 0 [expr {$size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    utl::info FLW 945 "[$gate getName] split into $groups gates of up to $size registers"
  }
  return $copies
}

# local clock gates, legalized before the tree
split_clock_gates 64
global_connect
detailed_placement

# Trees in the flop threshold voltage on M5, built here by bisection. The tree builder took the
# clock gates for macros, balanced them against the registers with delay chains on the trunk and
# let leaves hang up to 330 um from their drivers (runs/core-10.rst), so it is not used.
#  - Leaves: the registers and SRAM clock pins of a clock net are split in halves across their
#    longer side until a group has at most 16 pins within 40 um; a leaf buffer sits at the centre
#    of each group.
#  - Each clock gate drives a tree of its leaves; the port of clk or hclk drives a tree of its own
#    leaves and clock gates. A node of these trees sits at the centre of the pins below it and
#    drives two halves, or at most four pins at the bottom.
# The gates and leaves are then brought to a common arrival by delay buffers, shared where they can.
set clock_vt [vt_tag [lindex $vt_list 0]]
set_wire_rc -clock -layer M5
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_vt]
set node_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]

foreach entry $srams {
  lassign $entry iterm net
  $iterm connect $net
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

proc spans {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc halves {points} {
  lassign [spans $points] dx dy
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

proc leaf_groups {points max_pins max_span} {
  lassign [spans $points] dx dy
  if {[llength $points] <= $max_pins && max($dx, $dy) <= $max_span} {
    return [list $points]
  }
  lassign [halves $points] low high
  return [concat [leaf_groups $low $max_pins $max_span] [leaf_groups $high $max_pins $max_span]]
}

# The register trees place their nodes towards the parent (see toward); the tile branch keeps its
# nodes at their children's mean, which balances the eight tile pins without padding: placed towards
# the parent, they spread the tile pins from 302.8 to 380.2 ps at SS (core-15c, runs/core-15.rst).
set nodes_toward_parent 1

# a buffer at the centre of the points, or at the given place, its output driving their pins;
# returns its input pin
proc drive_points {master points name {place {}}} {
  global block
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [centre $points] x y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Repeaters on a wire longer than 50 um from a node at from to a point, evenly spaced; returns the
# point that the node drives instead. At 60 um the slew reached 73 ps at FF, and at 40 um the
# repeaters added 110 ps to the insertion delay (runs/core-10.rst).
proc repeat_wire {from point name} {
  global node_master
  set step [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  lassign $from from_x from_y
  lassign $point x y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set count [expr {($length - 1) / $step}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {$index / double($count + 1)}]
    set place [list [expr {round($from_x + ($x - $from_x) * $fraction)}] [expr {round($from_y + ($y - $from_y) * $fraction)}]]
    set point [pin_point [drive_points $node_master [list $point] ${name}_repeat_$index $place]]
  }
  return $point
}

# The point of the children's bounding box nearest to the parent, which is also the point of least
# wire from the parent to two children. At the children's mean, a node between a far branch and a
# near one sent the far branch back towards the near one: on core-15b the wire to the gather gates
# in the north-east corner ran 68 um south-west and back, and those gates set the core's insertion
# delay, 627.8 ps at SS (runs/core-15.rst).
proc toward {parent points default} {
  if {![llength $parent] || !$::nodes_toward_parent} {
    return $default
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lassign $parent x y
  return [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
}

proc drive_tree {points name {bottom 6} {place {}} {parent {}}} {
  global node_master
  if {[llength $points] <= $bottom} {
    set below $points
    if {![llength $place]} {
      set place [centre $below]
    }
  } else {
    lassign [halves $points] low high
    set guess $place
    if {![llength $guess]} {
      set centres [list [centre $low] [centre $high]]
      set guess [toward $parent $centres [centre $centres]]
    }
    set below [list [pin_point [drive_tree $low ${name}_0 $bottom {} $guess]] \
      [pin_point [drive_tree $high ${name}_1 $bottom {} $guess]]]
    if {![llength $place]} {
      set place [toward $parent $below [centre $below]]
    }
  }
  set index 0
  set below [lmap point $below {repeat_wire $place $point ${name}_branch_[incr index]}]
  return [drive_points $node_master $below $name $place]
}

# A buffer at the clock port drives the wire to a tree's root, since the port's own driver gave
# 69 ps of slew at a repeater 35 um away (runs/core-10.rst).
proc port_place {port} {
  global block
  set bbox [[$block findBTerm $port] getBBox]
  return [list [$bbox xMin] [$bbox yMin]]
}

# An SRAM clock pin gets a leaf of its own: on a shared leaf its slew was 76 ps at TT
# (runs/core-10.rst).
proc leaves_of {net name} {
  global leaf_master macros
  set points {}
  set groups {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master getName] in $macros} {
      lappend groups [list [pin_point $iterm]]
    } else {
      lappend points [pin_point $iterm]
    }
  }
  if {[llength $points]} {
    lappend groups {*}[leaf_groups $points 16 [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
  }
  set inputs {}
  set index 0
  foreach group $groups {
    lappend inputs [pin_point [drive_points $leaf_master $group ${name}_leaf_$index]]
    incr index
  }
  return $inputs
}

# the gates drive their trees at the strength of four, since at two the slew at the root of a gated
# tree was 78 ps at TT against the limit of 60 (runs/core-10.rst)
set tree_buffers [llength [$block getInsts]]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $core_gate} {
    continue
  }
  set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+_} [[$gate getMaster] getName] ICGx4_]]
  if {$strong ne "NULL"} {
    $gate swapMaster $strong
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set name clkbuf_[string map {. _ \\ "" [ _ ] _} [$gate getName]]
  set leaves [leaves_of $gated $name]
  if {[llength $leaves]} {
    # the gate moves to the root of its tree, so that it drives a short wire
    if {[llength $leaves] <= 3} {
      foreach leaf $leaves {
        [lindex $leaf 2] connect $gated
      }
      $gate setLocation {*}[centre $leaves]
    } else {
      set root [[drive_tree $leaves $name] getInst]
      [$root findITerm A] connect $gated
      $gate setLocation {*}[$root getLocation]
    }
  }
}
# The gated tree is built like a port's tree from the clock port; its root buffer then gives way to
# the gate. The free-running registers of clk get a tree of their own beside the gate.
set points [leaves_of $core_net clkbuf_core]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [pin_point $iterm]
  }
}
set root [[drive_tree $points clkbuf_core 6 [port_place clk]] getInst]
set core_net [[$root findITerm Y] getNet]
odb::dbInst_destroy $root
set gate_output [$core_gate findITerm GCLK]
set unused [$gate_output getNet]
$gate_output disconnect
$gate_output connect $core_net
odb::dbNet_destroy $unused
$core_gate setLocation {*}[port_place clk]
$core_gate setPlacementStatus PLACED

foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set points [leaves_of $net clkbuf_$port]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $core_gate} {
      lappend points [pin_point $iterm]
    }
  }
  [drive_tree $points clkbuf_$port 6 [port_place $port]] connect $net
}
global_connect
detailed_placement

# Legalization moves buffers off the macros, which can leave a tree wire far longer than planned
# (83 um with 76 ps of slew at SS, runs/core-10.rst). A repeater halves every wire of the trees
# still over 55 um, up to three times.
proc repeat_long_wires {prefixes} {
  global block node_master
  set limit [expr {55 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set tree 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        set tree 1
      }
    }
    if {!$tree || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [[$inst findITerm Y] getAvgXY] found from_x from_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_point $iterm] x y
      if {abs($x - $from_x) + abs($y - $from_y) > $limit} {
        set place [list [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]]
        [drive_points $node_master [list [pin_point $iterm]] clkbuf_long_$::long_wires $place] connect $net
        incr ::long_wires
        incr added
      }
    }
  }
  return $added
}
proc repeat_long_clock_wires {prefixes} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set added [repeat_long_wires $prefixes]
    utl::info FLW 949 "pass $pass: $added repeaters on long clock wires"
    if {!$added} {
      break
    }
    global_connect
    detailed_placement
  }
}
set long_wires 0
repeat_long_clock_wires clkbuf_
utl::info FLW 948 "[expr {[llength [$block getInsts]] - $tree_buffers}] clock tree buffers"
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement

# Each clock gate and each buffer of the register tree that drives registers feeds a group of them.
# The groups are brought to the arrival of the latest one by delay buffers, measured at SS on
# placement parasitics; 4_cts_groups.txt lists the groups before.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$clock_vt]

proc clock_groups {net} {
  set groups {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $::core_gate} {
      continue
    }
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend groups [list $iterm [gated_sinks $gated] alone]
      }
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend groups {*}[clock_groups $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lappend groups [list $input $sinks [expr {$loads == [llength $sinks] ? "alone" : "shared"}]]
    }
  }
  return $groups
}

proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[gated_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        ![string match clk_group_delay_* [$inst getName]]} {
      lappend children $inst
    }
  }
  return $children
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc group_arrival {group} {
  set sum 0.0
  set count 0
  foreach iterm [lindex $group 1] {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc group_name {group} {
  return [pin_name [lindex $group 0]]
}

# A delay chain of the given stages between a group's pad point and its sinks. Where the pad point
# is the input of a leaf buffer that drives the group alone, the chain goes ahead of that input;
# otherwise it takes the group's sinks off their net, its last stage sized for their load.
proc pad_group {group stages} {
  global block delay_master delay_count clock_vt
  lassign $group input sinks
  set inst [$input getInst]
  set driven [lindex $group 2]
  if {$driven eq "alone"} {
    set loads [list $input]
  } else {
    set loads $sinks
  }
  lassign [$inst getLocation] x y
  set net [[lindex $loads 0] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master $delay_master
    if {$stage == $stages - 1 && [llength $loads] > 4} {
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_vt]
    }
    set buffer [odb::dbInst_create $block $master clk_group_delay_$delay_count]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block clk_group_delay_${delay_count}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_count
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

set report [open $build/reports/4_cts_groups.txt w]
puts $report "# clock groups before padding: pad point, how it is driven, sinks, mean arrival at SS (ps)"
set delay_count 0
set core_target 0.0
foreach port {core clk hclk} {
  set root_net [expr {$port eq "core" ? $core_net : [[$block findBTerm $port] getNet]}]
  set groups {}
  foreach group [clock_groups $root_net] {
    if {[llength [lindex $group 1]] && [group_arrival $group] ne ""} {
      lappend groups $group
    }
  }
  puts $report "# $port"
  foreach group [lsort -real -index 1 [lmap group $groups {list $group [group_arrival $group]}]] {
    lassign $group group arrival
    puts $report [format "%-60s %-7s %4d %8.1f" [group_name $group] [lindex $group 2] \
      [llength [lindex $group 1]] $arrival]
  }
  set first_delay $delay_count

  # Delay that every group below a node of the tree needs goes ahead of that node, level by level
  # from the port, and only the rest ahead of each group. Padding at the groups alone took 571
  # buffers on core-13, and 386 this way (runs/core-14.rst).
  # the free-running registers of clk come to the gated registers' arrival
  set target [tcl::mathfunc::max {*}[lmap group $groups {group_arrival $group}]]
  if {$port eq "clk"} {
    set target [expr {max($target, $core_target)}]
  }
  set nodes [tree_children $root_net]
  for {set level 0} {[llength $nodes] && $level < 30} {incr level} {
    set hoisted 0
    foreach node $nodes {
      set arrivals {}
      foreach group [clock_groups [[$node findITerm Y] getNet]] {
        set arrival [group_arrival $group]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set stages [expr {int(($target - [tcl::mathfunc::max {*}$arrivals]) / 18.0)}]
      if {$stages >= 1} {
        pad_group [list [$node findITerm A] {} alone] $stages
        incr hoisted $stages
      }
    }
    if {$hoisted} {
      estimate_parasitics -placement
    }
    utl::info FLW 944 "$port level $level: [llength $nodes] nodes, $hoisted delay stages ahead of them"
    set nodes [concat {*}[lmap node $nodes {tree_children [[$node findITerm Y] getNet]}]]
  }

  for {set round 0} {$round < 12} {incr round} {
    set arrivals [lmap group $groups {group_arrival $group}]
    set target [tcl::mathfunc::max {*}$arrivals]
    if {$port eq "clk"} {
      set target [expr {max($target, $core_target)}]
    }
    utl::info FLW 946 [format "%s round %d: %d groups from %.1f to %.1f ps at SS" $port $round [llength $groups] \
      [tcl::mathfunc::min {*}$arrivals] $target]
    set added 0
    set padded {}
    foreach group $groups arrival $arrivals {
      # a stage of BUFx2 adds about 18 ps at SS; a group is padded by whole stages that fit below
      # the target, so that no padded group overtakes it
      set stages [expr {int(($target - $arrival) / 18.0)}]
      if {$stages < 1} {
        lappend padded $group
        continue
      }
      pad_group $group $stages
      incr added $stages
      # the sinks of a group padded off a shared net now hang on the chain's last net
      lappend padded [list [lindex $group 0] [lindex $group 1] [lindex $group 2]]
    }
    set groups $padded
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 947 "$port: [expr {$delay_count - $first_delay}] delay buffers ahead of [llength $groups] register groups"
  if {$port eq "core"} {
    set core_target $target
  }
}
close $report
global_connect
detailed_placement
estimate_parasitics -placement

# Tile branch: a binary tree of buffers from the clock port under the tile row, each node at the
# middle of the two it drives and the bottom nodes between two tile clock pins, with repeaters on
# long wires as in the trees above.
set tile_points [lmap tile $tiles {list [lindex $tile 0] [lindex $tile 1] [lindex $tile 2]}]
set nodes_toward_parent 0
set tile_root [drive_tree $tile_points clk_tile_branch 2 [port_place clk]]
set nodes_toward_parent 1
$tile_root connect $core_net
set tile_root [$tile_root getInst]

global_connect
detailed_placement
repeat_long_clock_wires clk_tile_branch
check_placement -verbose

# The tile registers see their clock pin's arrival plus the internal latency of the view. Delay
# buffers ahead of the branch bring the middle of that latency to the middle of the core registers'
# range at SS, which keeps the skew across both lowest (matched to the core's mean, the earliest
# tile register and the latest core register set the skew, runs/core-11.rst).
estimate_parasitics -placement
set view [open [dict get $partition_liberty SS]]
set text [read $view]
close $view
set internal 0.0
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 942 "the tile view has no ${side}_clock_tree_path"
  }
  set internal [expr {$internal + $value / 2.0}]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc middle_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
# On the routed core-12 the tile registers' middle came 24 ps later against the core registers'
# middle than this estimate had put it, since the core's long repeated branches routed faster than
# estimated (runs/core-13.rst): the tiles are aimed that much earlier.
set routed_tile_shift 24.0
set tile_pins [lmap tile $tiles {get_pins [[[lindex $tile 2] getInst] getName]/clk}]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
lassign [$tile_root getLocation] root_x root_y
for {set stage 0} {$stage < 40} {incr stage} {
  set registers [middle_arrival $register_pins]
  set tile_registers [expr {[mean_arrival $tile_pins] + $internal}]
  if {$registers - $tile_registers < 12.0 + $routed_tile_shift} {
    break
  }
  set input [[$tile_root findITerm A] getNet]
  set buffer [odb::dbInst_create $block $delay_buffer clk_tile_delay_$stage]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clk_tile_delay_${stage}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$tile_root findITerm A] disconnect
  [$tile_root findITerm A] connect $output
  $buffer setLocation $root_x [expr {$root_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
utl::info FLW 943 [format "tile branch: %d delay buffers, core registers at %.1f ps (middle of their range), tile registers at %.1f ps (mean, SS)" \
  $stage $registers $tile_registers]
global_connect
detailed_placement
check_placement -verbose

# port budgets now count from the mean arrival at the registers
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $build/reports/4_cts_clock.rpt

# The chains were stitched before the tree, and 3,146 of their shift paths crossed from one clock
# leaf to another, with the uncommon clock path that hold repair then buffered (runs/core-14.rst).
# Stitched again by leaf, they cross 759 times.
stitch_by_leaf {32 33 34 35 36 37 38 39}
global_connect
estimate_parasitics -placement

# Setup at SS, then hold at FF with scan_en free so that the shift paths are repaired too. From here
# to the extracted core-13b, 99% of the endpoints under 30 ps of hold slack lost less than 9 ps and
# half gained 5 ps or more, and the route and ECO stages repair hold again (runs/core-14.rst).
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 50 -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 4_cts
save_design 4_cts
