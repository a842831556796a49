source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_libraries
read_db $eco_start
read_spef $eco_start_spef
read_constraints $sdc_func
set_layers
set_dont_use $dont_use_placed

# cones of the new and changed registers, ending at nets that the layout has
set nets [open $build/eco_layout_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  puts $nets [$net getName]
}
close $nets
foreach {side netlist} [list frozen $eco_frozen_netlist changed $eco_netlist] {
  exec env BLOCK=$::env(BLOCK) NETLIST=$netlist OUT=$build/eco_$side.json \
    yosys -q -l $build/logs/5_eco_json_$side.log -c flow/eco/netlist_json.tcl
}
puts [exec python3 flow/eco/cones.py $build/eco_frozen.json $build/eco_changed.json $build/eco_layout_nets.txt \
  $build/eco_edits.tcl {*}[liberty_files SS $vt_list]]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells and wires of the start
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# a net's pins, to find every wire that the changes leave wrong
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# --- the patch --------------------------------------------------------------------------------------
# Registers keep the names that synthesis gave them; cone cells and nets are new. A start point is
# the net that a register, a port or a macro drives in the layout.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

set new_insts {}
set touched_nets {}
set tie_count 0

proc new_inst {master name} {
  global block new_insts
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1001 "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1002 "cannot create $name"
  }
  lappend new_insts $inst
  return $inst
}

proc find_inst {name} {
  global block
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1003 "the layout has no instance $name"
  }
  return $inst
}

proc output_net {inst pin} {
  global block eco_prefix
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1004 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${eco_prefix}_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port's net is taken behind the buffers that placement put on it, so that the port's own
# wire and budget stay as they are.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1005 "the layout has no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc resolve {reference} {
  global block tie_count eco_prefix tie_low_cell tie_high_cell
  lassign $reference kind name pin
  switch $kind {
    net {
      return [$block findNet $name]
    }
    register -
    macro {
      return [output_net [find_inst $name] $pin]
    }
    port {
      return [port_net $name]
    }
    existing {
      set net [$block findNet [odb_name $name]]
      if {$net eq "NULL"} {
        utl::error FLW 1008 "the layout has no net $name"
      }
      return $net
    }
    const {
      set master [expr {$name eq "1" ? $tie_high_cell : $tie_low_cell}]
      set tie [new_inst $master ${eco_prefix}_tie_$tie_count]
      set net [odb::dbNet_create $block ${eco_prefix}_tie_${tie_count}_net]
      [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
      incr tie_count
      return $net
    }
  }
  utl::error FLW 1006 "unknown reference $reference"
}

set new_registers {}
set register_clock {}
set changed_registers {}
set released_nets {}

proc eco_register {name master clock} {
  global new_registers register_clock
  set inst [new_inst [[scan_twin [[ord::get_db] findMaster $master]] getName] [odb_name $name]]
  lappend new_registers $inst
  dict set register_clock $inst $clock
  output_net $inst QN
}

proc eco_cell {name master} {
  new_inst $master $name
}

proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    utl::error FLW 1007 "cannot create net $name"
  }
}

proc eco_connect {name pin reference} {
  global block
  set inst [$block findInst $name]
  set net [resolve $reference]
  [$inst findITerm $pin] connect $net
  touch $net
}

proc eco_connect_register {name pin reference} {
  set net [resolve $reference]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

proc eco_change_register {name pin reference} {
  global changed_registers released_nets
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend released_nets $old
  set net [resolve $reference]
  $iterm connect $net
  touch $net
  lappend changed_registers $inst
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] 1
}

source $build/eco_edits.tcl
utl::info FLW 1010 "[llength $new_registers] new registers, [llength $changed_registers] changed, [llength $new_insts] new cells"

# Gates left without a load are removed, back to the registers, ports and macros that feed them.
set removed {}
proc sweep {net} {
  global block removed
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]]} {
    touch $net
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      touch $net
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master] || [[$driver getMaster] isBlock] ||
      [[$driver getMaster] getType] ne "CORE"} {
    touch $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net $released_nets {
  sweep $net
}
utl::info FLW 1011 "[llength $removed] cells removed with the old cones"

# --- placement of the new cells -------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to, over nets of at most 24 pins, until
# the places settle; cells that only new cells surround follow them.
set position {}
proc pin_point {iterm} {
  global position
  set inst [$iterm getInst]
  if {[dict exists $position $inst]} {
    return [dict get $position $inst]
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    set point [pin_point $iterm]
    if {[llength $point]} {
      lappend points $point
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc settle {insts rounds} {
  global position
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} ||
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
          continue
        }
        foreach point [net_points $net $inst] {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set position $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
}
settle $new_insts 40
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    utl::error FLW 1012 "[$inst getName] has no placed neighbour"
  }
}

# A start point of the layout is often one net of a buffered tree (a reset, say), and the other nets
# of that tree carry the same signal closer to the new cell. Each input of a new cell is hung on the
# nearest net of the tree below the net that it was given, and the cells settle again.
proc buffered_family {net} {
  set family [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach member $frontier {
      foreach iterm [$member getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![dict exists $::before [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && ![llength [$output getBTerms]]} {
          lappend family $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $family
}

proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[dict exists $::before [[$iterm getInst] getName]]} {
      set here [pin_point $iterm]
      if {[llength $here]} {
        set length [distance $point $here]
        if {$best eq "" || $length < $best} {
          set best $length
        }
      }
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

set given {}
set families {}
proc rehang {} {
  global new_insts given families position wired
  set moved 0
  foreach inst $new_insts {
    set here [dict get $position $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set key [list $inst [[$iterm getMTerm] getName]]
      if {![dict exists $given $key]} {
        dict set given $key [$iterm getNet]
      }
      set origin [dict get $given $key]
      if {![dict exists $wired [$origin getName]]} {
        continue
      }
      if {![dict exists $families $origin]} {
        dict set families $origin [buffered_family $origin]
      }
      set nearest [lindex [lsort -real -index 0 [lmap net [dict get $families $origin] {
        list [net_distance $net $here] $net
      }]] 0 1]
      if {$nearest ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $nearest
        touch $nearest
        incr moved
      }
    }
  }
  return $moved
}
for {set round 0} {$round < 3} {incr round} {
  set moved [rehang]
  utl::info FLW 1027 "$moved inputs of new cells hung on nearer nets of their buffered trees"
  settle $new_insts 10
}

# New loads on a net of the start go behind a buffer of their own where they are at least min_loads or
# lie over 25 um from the net's other pins, so that the start's driver and its wire see one small load.
# The start's cells are not touched by the repairs, which could otherwise only split such a net by
# moving its old loads.
set buffer_master [lindex [get_lib_cells BUFx4_ASAP7_75t_[vt_tag [lindex $vt_list 1]]] 0]
set isolated 0
proc isolate_new_loads {names min_loads} {
  global block before position dbu buffer_master eco_prefix isolated new_insts
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $before [$inst getName]] || ![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[net_distance $net [dict get $position $inst]] > 25 * $dbu} {
        set far 1
      }
    }
    if {![llength $loads] || ([llength $loads] < $min_loads && !$far)} {
      continue
    }
    lassign [centre [lmap iterm $loads {dict get $position [$iterm getInst]}]] x y
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer_name ${eco_prefix}_load_$isolated
    insert_buffer -buffer_cell $buffer_master -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [leaf_driver [[lindex $loads 0] getNet]]
    if {$buffer eq "NULL" || [dict exists $before [$buffer getName]]} {
      utl::error FLW 1032 "no buffer ahead of the new loads of $name"
    }
    lappend new_insts $buffer
    dict set position $buffer [list $x $y]
    incr isolated
    incr count
  }
  return $count
}
set count [isolate_new_loads [dict keys $wired] 4]
utl::info FLW 1031 "$count nets of the start give their new loads a buffer of their own"

# --- clock ------------------------------------------------------------------------------------------------
# A register hangs on the nearest leaf of its clock group (the tree under its clock port or clock gate,
# its copies included) that drives fewer than eco_leaf_pins pins. Where the nearest leaf is full, a
# copy of that leaf buffer is added beside it on the same input net, so that it arrives with it.
proc group_sources {reference} {
  global block
  lassign $reference kind name pin
  if {$kind eq "port"} {
    return [list [[$block findBTerm $name] getNet]]
  }
  set gate [find_inst $name]
  set sources [list [[$gate findITerm $pin] getNet]]
  foreach inst [$block getInsts] {
    if {[string match "[$gate getName]_split_*" [$inst getName]]} {
      lappend sources [[$inst findITerm $pin] getNet]
    }
  }
  return $sources
}

# leaf nets below the sources: nets that drive register clock pins, found through clock buffers and
# not through clock gates
proc group_leaves {sources} {
  set leaves {}
  set frontier $sources
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

set added_leaves {}
set leaf_count 0
set group_cache {}
set leaf_copies {}
foreach register $new_registers {
  set reference [dict get $register_clock $register]
  set key [lrange $reference 0 1]
  if {![dict exists $group_cache $key]} {
    dict set group_cache $key [group_leaves [group_sources $reference]]
  }
  set leaves [dict get $group_cache $key]
  if {![llength $leaves]} {
    utl::error FLW 1013 "no clock leaf for [$register getName] ($reference)"
  }
  set here [dict get $position $register]
  set nearest [lindex [lsort -integer -index 0 [lmap net $leaves {
    list [distance $here [pin_point [[leaf_driver $net] findITerm Y]]] $net
  }]] 0 1]
  set sinks [llength [$nearest getITerms]]
  if {$sinks - 1 >= $eco_leaf_pins} {
    # a copy of the full leaf, or the copy made for it before
    set driver [leaf_driver $nearest]
    set copy_key [$nearest getName]
    if {![dict exists $leaf_copies $copy_key] ||
        [llength [[dict get $leaf_copies $copy_key] getITerms]] - 1 >= $eco_leaf_pins} {
      set copy [new_inst [[$driver getMaster] getName] ${eco_prefix}_leaf_$leaf_count]
      set copy_net [odb::dbNet_create $block ${eco_prefix}_leaf_${leaf_count}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      dict set position $copy [pin_point [$driver findITerm A]]
      dict set leaf_copies $copy_key $copy_net
      lappend added_leaves $copy
      touch [[$driver findITerm A] getNet]
      incr leaf_count
      # the group keeps the copy as a leaf of its own
      dict lappend group_cache $key $copy_net
    }
    set nearest [dict get $leaf_copies $copy_key]
  }
  [$register findITerm CLK] connect $nearest
  touch $nearest
}
settle $added_leaves 1
utl::info FLW 1014 "[llength $new_registers] registers on their clock groups, [llength $added_leaves] leaves added"

# --- scan ----------------------------------------------------------------------------------------------
# The new registers of a clock port share its chains so that their lengths stay within one register
# of each other. They are chained among themselves, in order of their clock leaf and then of x, and
# cut into one segment for each chain, so that a chain of the start is opened at one place only. A
# segment goes in ahead of the flop of its chain whose own place and its predecessor's lie nearest
# to the segment's ends: its first register takes that flop's scan input net and its last drives that
# flop's scan input. Every register of the segment takes that flop's scan enable. A chain's first flop
# is not taken, since hold repair cannot buffer a scan input port's net for a new load alone.
set chain_length {}
set chain_members {}
foreach {clock chains} $eco_chains {
  foreach chain $chains {
    lassign [chain_members $chain] source members end_buffer
    dict set chain_length $chain [llength $members]
    dict set chain_members $chain $members
  }
}

# the net above a clock leaf: leaves on one net arrive together
proc leaf_input {net} {
  set driver [leaf_driver $net]
  expr {$driver eq "NULL" || [$driver findITerm A] eq "NULL" ? "" : [[$driver findITerm A] getNet]}
}

set segments_inserted 0
foreach {clock chains} $eco_chains {
  set registers [lmap register $new_registers {
    expr {[clock_root [$register findITerm CLK]] eq $clock ? $register : [continue]}
  }]
  set total [expr {[llength $registers] + [tcl::mathop::+ {*}[lmap chain $chains {dict get $chain_length $chain}]]}]
  set room {}
  set sorted [lsort -integer -stride 2 -index 1 [concat {*}[lmap chain $chains {list $chain [dict get $chain_length $chain]}]]]
  set index 0
  foreach {chain length} $sorted {
    set target [expr {$total / [llength $chains] + ([llength $chains] - $index <= $total % [llength $chains])}]
    if {$target < $length} {
      utl::error FLW 1015 "chain $chain already holds more flops than its share"
    }
    dict set room $chain [expr {$target - $length}]
    incr index
  }

  # the registers in order of leaf and x, cut into pieces of the chains' room
  set keyed [lmap register $registers {
    set leaf [[$register findITerm CLK] getNet]
    list [[leaf_input $leaf] getName] [$leaf getName] [lindex [dict get $position $register] 0] $register
  }]
  set ordered [lmap entry [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
  set sizes [lsort -integer -decreasing [lmap chain $chains {dict get $room $chain}]]
  set start 0
  foreach size $sizes {
    if {!$size} {
      continue
    }
    set segment [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
    set first_place [dict get $position [lindex $segment 0]]
    set last_place [dict get $position [lindex $segment end]]
    set best ""
    set best_cost 0
    foreach chain $chains {
      if {[dict get $room $chain] != $size} {
        continue
      }
      set members [dict get $chain_members $chain]
      for {set index 1} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set previous [lindex $members [expr {$index - 1}]]
        set cost [expr {[distance $first_place [pin_point [$previous findITerm CLK]]] +
          [distance $last_place [pin_point [$flop findITerm CLK]]]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $chain $flop]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 1016 "no chain of $clock has room for a segment of $size"
    }
    lassign $best chain flop
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    set enable [[$flop findITerm SE] getNet]
    foreach register $segment {
      [$register findITerm SI] connect $net
      [$register findITerm SE] connect $enable
      set net [[$register findITerm QN] getNet]
    }
    $scan_input connect $net
    touch $enable
    dict set room $chain 0
    incr segments_inserted
    utl::info FLW 1037 [format "%d new registers ahead of %s in chain %d, %.1f um from the segment's ends" \
      $size [$flop getName] $chain [expr {double($best_cost) / $dbu}]]
  }
}
# scan enables of the new registers, at two loads already, since the enable nets run near their limit
set enable_nets [lsort -unique [lmap register $new_registers {[[$register findITerm SE] getNet] getName}]]
set count [isolate_new_loads $enable_nets 2]
utl::info FLW 1034 "$count scan enable nets give their new loads a buffer of their own"
foreach {clock chains} $eco_chains {
  foreach chain $chains {
    lassign [chain_members $chain] source members end_buffer
    utl::info FLW 1017 "scan chain $chain: [llength $members] flops"
  }
}

# --- legal places ----------------------------------------------------------------------------------------
# Every cell of the start stays locked whenever cells are legalized, resized ones too, so that only new
# cells move.
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# --- timing --------------------------------------------------------------------------------------------
# New nets are timed on placement estimates, the others on the start's extraction. Cells of the start
# are not touched by the repairs, which buffer and size the new logic only.
# Nets whose pins changed are estimated too, since their extracted wires lack the new branches.
proc time_design {} {
  global eco_start_spef sdc_func build block wired
  set changed [open $build/eco_changed_nets.txt w]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wired $name] && [net_pins $net] ne [dict get $wired $name]} {
      puts $changed $name
    }
  }
  close $changed
  puts [exec python3 flow/eco/spef_without.py $eco_start_spef $build/eco_changed_nets.txt $build/eco_start_kept.spef]
  estimate_parasitics -placement
  read_spef $build/eco_start_kept.spef
  read_constraints $sdc_func
}
time_design
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_stage 5_eco_placed

# Only paths that the change made or altered are repaired: an endpoint under the margin whose pin is
# on an untouched net of an untouched cell is left out for the repair by a false path that is removed
# afterwards. The start holds 5.4 ps of hold at FF inside the tiles' feeds, where a hold buffer would
# go on a tile's output pin.
proc eco_endpoint {pin} {
  global before touched_nets
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    return 0
  }
  set inst [$object getInst]
  if {![dict exists $before [$inst getName]]} {
    return 1
  }
  set net [$object getNet]
  return [expr {$net ne "NULL" && ([dict exists $touched_nets [$net getName]] || ![dict exists $::wired [$net getName]])}]
}

proc repair_eco {kind margin} {
  set excluded {}
  set option [expr {$kind eq "hold" ? "min" : "max"}]
  foreach path_end [find_timing_paths -path_delay $option -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [$path_end pin]
    if {[$path_end is_output_delay] || ![eco_endpoint $pin]} {
      lappend excluded $pin
    }
  }
  if {[llength $excluded]} {
    set_false_path -$kind -to $excluded
  }
  utl::info FLW 1018 "$kind repair: [llength $excluded] untouched endpoints under [format %.0f $margin] ps left out"
  # a repair that stops on a start cell's pin leaves the rest to the hold cells below
  if {$kind eq "hold"} {
    set failed [catch {repair_timing -hold -hold_margin $margin -verbose} message]
  } else {
    set failed [catch {repair_timing -setup -setup_margin $margin -verbose} message]
  }
  if {$failed} {
    utl::warn FLW 1036 "$kind repair stopped: $message"
  }
  if {[llength $excluded]} {
    unset_path_exceptions -$kind -to $excluded
  }
}

# After routing, hold misses of the change get a kit hold cell right in front of the pin, sized by the
# miss (at FF with a small load HB1 to HB4 give about 11, 17, 23 and 30 ps). repair_timing cannot do
# it there: its buffers go ahead of every load of a net, and the other loads are the start's.
set hold_count 0
proc hold_cells {margin} {
  global block dbu new_insts vt_list eco_prefix hold_count position
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    if {![$path_end is_output_delay] && [eco_endpoint [$path_end pin]]} {
      lappend pins [list [get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 3]]
    }
  }
  foreach entry $pins {
    lassign $entry pin slack
    set need [expr {$margin - $slack}]
    set size [expr {$need <= 8 ? 1 : $need <= 14 ? 2 : $need <= 20 ? 3 : 4}]
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set inst [$iterm getInst]
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [$iterm getAvgXY] found x y
    set name ${eco_prefix}_hold_$hold_count
    insert_buffer -buffer_cell [lindex [get_lib_cells HB${size}xp67_ASAP7_75t_[vt_tag [lindex $vt_list 0]]] 0] \
      -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    $inst setDoNotTouch $protected
    set buffer [leaf_driver [$iterm getNet]]
    lappend new_insts $buffer
    dict set position $buffer [list $x $y]
    utl::info FLW 1035 [format "HB%dxp67 ahead of %s, hold %.1f ps" $size $pin $slack]
    incr hold_count
  }
  return [llength $pins]
}

repair_design -verbose
repair_eco setup 0
unset_case_analysis [get_ports scan_en]
repair_eco hold 8
hold_cells 5
set_case_analysis 0 [get_ports scan_en]
legalize
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
time_design
report_stage 5_eco_repaired

# --- routing -------------------------------------------------------------------------------------------
# Every net whose pins changed since the signatures were taken loses its wires; new nets have none.
# The router takes all of them.
set rerouted_names {}
proc wire_changes {signatures} {
  global block rerouted_names wired
  set rerouted 0
  set new_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $signatures $name] && [net_pins $net] ne [dict get $signatures $name]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      if {[dict exists $wired $name]} {
        dict set rerouted_names $name 1
      }
    } elseif {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      # a net that lost its wires in a repair counts as routed again
      if {[dict exists $signatures $name]} {
        incr rerouted
        if {[dict exists $wired $name]} {
          dict set rerouted_names $name 1
        }
      } else {
        incr new_nets
      }
    }
  }
  utl::info FLW 1019 "$rerouted nets routed again, $new_nets nets without wires"
}

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231): the wires
# of the nets that it names are removed and the route runs again. Routing every signal net again would
# undo the frozen layout, so five such rounds are the limit.
proc route_again {} {
  global build
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

proc route_eco {} {
  global block build rerouted_names wired
  global_route -end_incremental
  global_connect
  for {set attempt 1} {[catch route_again message]} {incr attempt} {
    utl::warn FLW 1020 "detailed route stopped: $message"
    set pins {}
    foreach pattern {{Pin (\S+) does not have access point} {No access point for (\S+)/(\S+) } {Term (\S+) \(}} {
      foreach {match first second} [regexp -all -inline $pattern $message] {
        lappend pins [expr {$second ne "" ? "$first/$second" : $first}]
      }
    }
    if {$attempt >= 5 || ![llength $pins]} {
      utl::error FLW 1021 "detailed route failed after $attempt attempts: $message"
    }
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
        utl::error FLW 1022 "$message (no pin $pin)"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        utl::info FLW 1023 "[$net getName] routed again for $pin"
        odb::dbWire_destroy [$net getWire]
        if {[dict exists $wired [$net getName]]} {
          dict set rerouted_names [$net getName] 1
        }
      }
    }
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_again
  }
  if {![design_is_routed]} {
    utl::error FLW 1024 "unrouted nets remain"
  }
  global_connect
}

proc signatures {} {
  global block
  set result {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set result [$net getName] [net_pins $net]
    }
  }
  return $result
}

wire_changes $wired
route_eco

# Repair rounds on the extraction of the routed result, made in a session of its own since extraction
# drops the router's patches from the database that it runs on, until no path of the change is under
# 2 ps of hold at FF or short of setup at SS and no new net breaks a slew or capacitance limit.
proc eco_misses {} {
  set misses 0
  foreach {option limit} {min 2.0 max 0.0} {
    foreach path_end [find_timing_paths -path_delay $option -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
      if {![$path_end is_output_delay] && [eco_endpoint [$path_end pin]]} {
        utl::info FLW 1033 [format "%s miss at %s: %s" $option [get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 1]]
        incr misses
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

for {set round 1} {1} {incr round} {
  save_design 5_eco
  set spef $build/5_eco_round.spef
  exec env BLOCK=$::env(BLOCK) THREADS=$::env(THREADS) DB=$build/5_eco.odb SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/dmma_core/extract.tcl >& $build/logs/5_eco_extract_$round.log
  if {![file exists $spef]} {
    utl::error FLW 1028 "extraction wrote no $spef, see $build/logs/5_eco_extract_$round.log"
  }
  estimate_parasitics -placement
  read_spef $spef
  read_constraints $sdc_func
  unset_case_analysis [get_ports scan_en]
  set misses [eco_misses]
  set_case_analysis 0 [get_ports scan_en]
  utl::info FLW 1029 "ECO round $round: $misses misses of the change on the extracted wires"
  if {!$misses} {
    break
  }
  if {$round == 4} {
    utl::error FLW 1030 "$misses misses of the change remain after three repair rounds"
  }
  set start [signatures]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  repair_design -verbose
  repair_eco setup 0
  unset_case_analysis [get_ports scan_en]
  hold_cells 5
  set_case_analysis 0 [get_ports scan_en]
  legalize
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  wire_changes $start
  route_eco
}
file delete $spef
check_antennas -report_file $build/reports/5_eco_antennas.rpt
report_stage 5_eco

# --- what changed ---------------------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    utl::warn FLW 1025 "$name moved"
  }
}
set gone [llength [lmap name [dict keys $before] {expr {[dict exists $present $name] ? [continue] : $name}}]]
set report [open $build/reports/5_eco_changes.rpt w]
puts $report [format "%-16s %6d" "cells added" $added]
puts $report [format "%-16s %6d" "cells removed" $gone]
puts $report [format "%-16s %6d" "cells resized" $resized]
puts $report [format "%-16s %6d" "cells moved" $moved]
puts $report [format "%-16s %6d" "nets rerouted" [dict size $rerouted_names]]
puts $report "\nadded clock leaves"
foreach leaf $added_leaves {
  puts $report "  [$leaf getName] [[$leaf getMaster] getName] on [[[$leaf findITerm A] getNet] getName]"
}
close $report
puts [exec cat $build/reports/5_eco_changes.rpt]
if {$moved} {
  utl::error FLW 1026 "$moved cells of the start moved"
}
save_design 5_eco
