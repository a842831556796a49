source flow/lib/flow.tcl
source flow/lib/checks.tcl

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

# A clock gate whose registers spread along the core gets one subtree across the whole width, which
# the tree builder then balances against every other branch. Such a gate is copied, one copy for
# each group of at most max_sinks registers taken in order of x, each copy at its group's centre.
proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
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

# tree in the flop threshold voltage on M5, the clock gates balanced by their subtrees' delay
set clock_vt [vt_tag [lindex $vt_list 0]]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable

# leaf nets of a root's register tree (the builder names it ROOT_regs where macros share the root)
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*_$root" [$net getName]] && ![string match "clknet_*_${root}_regs" [$net getName]]} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net $driver]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 941 "no register leaf on the tree of $root"
  }
  return $leaves
}

foreach entry $srams {
  lassign $entry iterm root
  set leaves [leaf_nets [$root getName]]
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  utl::info FLW 940 "[$sram getName] clock on [$best getName], [format %.1f [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um from its driver"
}

# Tile branch: a binary tree of buffers in the band under the tile row, from the clock port, with
# equal wire at every level. Each buffer sits at the middle of the pins it drives.
set tile_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set clock_net [[$block findBTerm clk] getNet]
proc tile_branch {pins input name} {
  global block tile_buffer
  set buffer [odb::dbInst_create $block $tile_buffer $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 0]
    set y [lindex $pin 1]
  }
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y - 4 * $height}]
  $buffer setPlacementStatus PLACED
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      [lindex $pin 2] connect $output
    }
  } else {
    set half [expr {[llength $pins] / 2}]
    tile_branch [lrange $pins 0 [expr {$half - 1}]] $output ${name}_0
    tile_branch [lrange $pins $half end] $output ${name}_1
  }
  return $buffer
}
set tile_root [tile_branch [lsort -integer -index 0 $tiles] $clock_net clk_tile_branch]

estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement
check_placement -verbose

# The tile registers see their clock pin's arrival plus the internal latency of the view. Delay
# buffers ahead of the branch bring their mean to the mean of the core's registers at SS.
set ::clock_tree_built 1
read_constraints $sdc_func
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
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set tile_pins [lmap tile $tiles {get_pins [[[lindex $tile 2] getInst] getName]/clk}]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
lassign [$tile_root getLocation] root_x root_y
for {set stage 0} {$stage < 40} {incr stage} {
  set registers [mean_arrival $register_pins]
  set tile_registers [expr {[mean_arrival $tile_pins] + $internal}]
  if {$registers - $tile_registers < 12.0} {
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
utl::info FLW 943 [format "tile branch: %d delay buffers, core registers at %.1f ps, tile registers at %.1f ps (mean, SS)" \
  $stage $registers $tile_registers]
global_connect
detailed_placement
check_placement -verbose

# port budgets now count from the mean arrival at the registers
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $build/reports/4_cts_clock.rpt

# setup at SS, then hold at FF with scan_en free so that the shift paths are repaired too
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 50 -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 4_cts
save_design 4_cts
