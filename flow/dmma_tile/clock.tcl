source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

load_design 3_place
set_dont_use $dont_use_placed

# Clustering of registers into leaves and of leaves into branches. Each group starts from an equal
# share of the points in y order, since the register groups of the tile are mostly tall columns.
proc clusters {points count} {
  set points [lsort -real -index 1 $points]
  set size [expr {double([llength $points]) / $count}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [centre [lrange $points [expr {int($index * $size)}] [expr {int(($index + 1) * $size) - 1}]]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
    set centres [lmap group $groups {centre $group}]
  }
  return $groups
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc clock_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$::clock_vt] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# the buffers between the port and the gates and register subtrees, and those endpoints
proc tree_top {net} {
  set buffers {}
  set endpoints {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_top_* [$inst getName]]} {
      lassign [tree_top [[$inst findITerm Y] getNet]] below_buffers below_endpoints
      lappend buffers $inst {*}$below_buffers
      lappend endpoints {*}$below_endpoints
    } else {
      lappend endpoints $iterm
    }
  }
  list $buffers $endpoints
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } else {
      lappend found [get_pins [$inst getName]/CLK]
    }
  }
  return $found
}

# Groups of endpoints within a span in y, in their order.
proc by_height {members span size} {
  set groups {}
  set group {}
  foreach member [lsort -real -index 1 $members] {
    if {[llength $group] && ([lindex $member 1] - [lindex $group 0 1] > $span || [llength $group] >= $size)} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# Root next to the port, taps for groups of endpoints, and branch buffers between the two for the
# endpoints whose registers see the clock a stage earlier than the latest. The latency of each
# endpoint is taken from the top built before, all on direct taps in the first pass.
proc build_tree_top {max_tier} {
  global dbu
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  lassign [tree_top [$port getNet]] buffers endpoints

  set latency {}
  if {$max_tier > 0} {
    estimate_parasitics -placement
    foreach iterm $endpoints {
      set latest 0.0
      foreach pin [registers_below [$iterm getNet]] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      dict set latency $iterm $latest
    }
  }
  set longest [tcl::mathfunc::max 0.0 {*}[dict values $latency]]

  foreach inst $buffers {
    odb::dbNet_destroy [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach iterm $endpoints {
    $iterm disconnect
  }

  set tiers {}
  foreach iterm $endpoints {
    set tier [expr {[dict exists $latency $iterm] ? min($max_tier, round(($longest - [dict get $latency $iterm]) / 30.0)) : 0}]
    lassign [$iterm getAvgXY] found x y
    dict lappend tiers $tier [list $x $y $iterm]
  }
  set taps {}
  dict for {tier members} $tiers {
    foreach group [by_height $members [expr {25 * $dbu}] 8] {
      lappend taps [list {*}[centre $group] $tier [lmap member $group {lindex $member 2}]]
    }
  }

  set box [[lindex [$port getBPins] 0] getBBox]
  set root [clock_buffer BUFx24 clkbuf_top_root [$port getNet] [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]]]
  set parents [list $root [lmap tap $taps {expr {[lindex $tap 2] == 0 ? $tap : [continue]}}]]
  set branch 0
  foreach region [by_height [lmap tap $taps {expr {[lindex $tap 2] > 0 ? $tap : [continue]}}] [expr {60 * $dbu}] 100] {
    lappend parents [clock_buffer BUFx16f clkbuf_top_branch_$branch $root [centre $region]] $region
    incr branch
  }
  set index 0
  foreach {parent region} $parents {
    foreach tap $region {
      lassign $tap x y tier members
      set input $parent
      for {set stage 1} {$stage < $tier} {incr stage} {
        set input [clock_buffer BUFx12 clkbuf_top_delay_${index}_$stage $input [list $x $y]]
      }
      set output [clock_buffer BUFx12 clkbuf_top_tap_$index $input [list $x $y]]
      foreach iterm $members {
        $iterm connect $output
      }
      incr index
    }
  }
  utl::info FLW 932 "clock top: $index taps, $branch branches, [llength $endpoints] endpoints, latest [format %.1f $longest] ps"
}

# The tree is built here rather than by clock_tree_synthesis, whose tree for this tile had seven to
# nine buffer levels and 251 dummy loads. The registers of the port and of each gate are split into
# leaves of up to 32 within 30 um, whose buffer is placed at their centre, then the leaves of a gate
# under one trunk, or under branches of up to 20 leaves each. Each gate moves to the centre of its
# leaves, so that its weak output drives a short wire. All nets of the tree are timed on M5, where
# they route.
set clock_vt [vt_tag [lindex $vt_list 0]]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}

set index 0
foreach net $nets {
  set points {}
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
  }
  set leaves {}
  foreach group [clusters $points [expr {int(ceil([llength $points] / 32.0))}]] {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span > 30 * $dbu} {
      lappend leaves {*}[clusters $group [expr {max(2, int(ceil([llength $group] / 32.0)))}]]
    } elseif {[llength $group] > 36} {
      lappend leaves {*}[clusters $group [expr {int(ceil([llength $group] / 32.0))}]]
    } else {
      lappend leaves $group
    }
  }
  set leaves [lmap group $leaves {list {*}[centre $group] $group}]

  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [centre $leaves] x y
    [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
  }
  set trunk $net
  if {[llength $leaves] > 1} {
    set trunk [clock_buffer BUFx24 clkbuf_${index}_trunk $net [centre $leaves]]
  }
  set branches [clusters $leaves [expr {int(ceil([llength $leaves] / 20.0))}]]
  set leaf 0
  set branch 0
  foreach group $branches {
    set parent $trunk
    if {[llength $branches] > 1} {
      set parent [clock_buffer BUFx16f clkbuf_${index}_branch$branch $trunk [centre $group]]
      incr branch
    }
    foreach entry $group {
      set output [clock_buffer BUFx12 clkbuf_${index}_leaf$leaf $parent [lrange $entry 0 1]]
      foreach point [lindex $entry 2] {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $output
      }
      incr leaf
    }
  }
  utl::info FLW 931 "[$net getName]: [llength $points] registers, $leaf leaves, $branch branches"
  incr index
}

set_propagated_clock [all_clocks]
build_tree_top 0
build_tree_top 2
global_connect
detailed_placement
check_placement -verbose

# chains again by clock leaf
stitch_by_leaf {0 1 2 3}

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $build/reports/4_cts_clock.rpt
report_clock_min_period >> $build/reports/4_cts_clock.rpt

# Setup at SS, then hold at FF with scan_en free so that the shift paths are repaired too. Near the
# target, hold slack fell by up to 8.5 ps from these parasitics to the extracted layout, and the route
# stage repairs what is left. The kit's hold buffers are dont-use with its other small cells, but give
# about twice the delay of BUFx2 for their area and have their pins at the cell edges.
repair_timing -setup -repair_tns 100 -verbose
set hold_cells {HB*xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 4_cts
save_design 4_cts
