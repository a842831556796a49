source flow/lib/flow.tcl
source flow/lib/checks.tcl

# ECO on the routed core, from its extracted wires: the latest clock groups lose delay stages, hold
# misses get buffers, and only the nets of changed cells are routed again.
#
# The clock groups are padded to a common arrival on placement estimates (clock.tcl), but routing
# made the long repeated branches faster than estimated, by up to 68 ps on the farthest slices, so
# that the padded groups near the clock port came latest (runs/core-13.rst).

set spef $build/5_route.spef
exec env BLOCK=$::env(BLOCK) THREADS=$::env(THREADS) DB=$build/5_route.odb SPEF=$spef \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/dmma_core/extract.tcl >& $build/logs/5_eco_extract.log
if {![file exists $spef]} {
  utl::error FLW 980 "extraction wrote no $spef, see $build/logs/5_eco_extract.log"
}

set ::clock_tree_built 1
load_design 5_route
set_dont_use $dont_use_placed
# the tile views' input hold constraints are taken 12% larger in hold repair, as in route.tcl
set_timing_derate -cell_check -early 1.12 [get_lib_cells */dmma_tile]
read_spef $spef
report_stage 5_eco_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# --- clock groups -------------------------------------------------------------------------------
# Arrivals at SS. A sink is a register or SRAM clock pin; a tile's clock pin counts
# with the internal latency of its view.
set clock_goal 585.0
set bufx2_stage 18.0
set tile_stage 25.0
set view [open [dict get $partition_liberty SS]]
set text [read $view]
close $view
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 981 "the tile view has no ${side}_clock_tree_path"
  }
  set tile_internal_$side $value
}
set tile_internal $tile_internal_max
# arrivals here carry the constraints' late derate on every cell and wire of the clock path, the
# tile's view included, so the goal and the stages are scaled by it
set late_derate 1.05
set clock_goal [expr {$clock_goal * $late_derate}]
set bufx2_stage [expr {$bufx2_stage * $late_derate}]
set tile_stage [expr {$tile_stage * $late_derate}]
set tile_internal [expr {$tile_internal * $late_derate}]
set tile_internal_min [expr {$tile_internal_min * $late_derate}]

# The tiles' earliest registers become the design's earliest once the tile branch loses a stage, so
# the branch loses no more than keeps them within 90 ps (the plan's skew) of the latest core
# register that the group removals leave, which is at most the goal. On core-13 a floor at the
# earliest core register kept every stage, and the tiles' latest register missed the limit by
# 2.8 ps (runs/core-13.rst).
set skew_goal [expr {90.0 * $late_derate}]
set core_latest -1e9
set tile_pin_earliest 1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dmma_tile"} {
    set tile_pin_earliest [expr {min($tile_pin_earliest, $arrival)}]
  } else {
    set core_latest [expr {max($core_latest, $arrival)}]
  }
}
set tile_floor [expr {min($core_latest, $clock_goal) - $skew_goal}]

proc latest_sink {net} {
  global tile_internal
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set latest [expr {max($latest, [latest_sink [[$inst findITerm Y] getNet]])}]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set latest [expr {max($latest, [latest_sink [[$inst findITerm GCLK] getNet]])}]
      }
    } else {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      if {$master eq "dmma_tile"} {
        set arrival [expr {$arrival + $tile_internal}]
      }
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# a chain is a run of delay buffers, each the only load of the one before
proc delay_chains {prefix} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ${prefix}* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set loads [lmap iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $loads] != 1 || ![string match ${prefix}* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

# the first stage leaves the chain: its output loads move to its input net
set touched_nets {}
proc remove_stage {inst} {
  global block touched_nets
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set touched_nets [$input getName] 1
}

set plan {}
foreach {prefix stage} [list clk_group_delay_ $bufx2_stage clk_tile_delay_ $tile_stage] {
  foreach chain [delay_chains $prefix] {
    set latest [latest_sink [[[lindex $chain end] findITerm Y] getNet]]
    if {$latest <= $clock_goal} {
      continue
    }
    # a last stage sized up for its load stays
    set removable [lmap inst $chain {
      expr {[string match BUFx2_* [[$inst getMaster] getName]] || $prefix eq "clk_tile_delay_" ? $inst : [continue]}
    }]
    set count [expr {min([llength $removable], int(ceil(($latest - $clock_goal) / $stage)))}]
    if {$prefix eq "clk_tile_delay_"} {
      set count [expr {min($count, int(floor(($tile_pin_earliest + $tile_internal_min - $tile_floor) / $stage)))}]
    }
    if {$count > 0} {
      lappend plan [list [lrange $removable 0 [expr {$count - 1}]] $latest $count]
    }
  }
}
set removed 0
foreach entry $plan {
  lassign $entry insts latest count
  utl::info FLW 982 [format "%s: latest sink %.1f ps at SS with the late derate, %d of its stages removed" \
    [[lindex $insts 0] getName] $latest $count]
  foreach inst $insts {
    remove_stage $inst
    incr removed
  }
}
utl::info FLW 983 [format "%d clock delay stages removed, goal %.1f ps at SS with the late derate" $removed $clock_goal]

# --- repair on the extracted wires ----------------------------------------------------------------
# removed stages leave their nets with estimated wires until routed again
estimate_parasitics -placement
read_spef $spef
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports scan_en]

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::info FLW 984 "[llength $changed] new or resized cells"

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 985 "$rerouted nets routed again"
global_route -end_incremental
global_connect

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231): that
# net's wires go too and the route runs again; after five such rounds every signal wire is removed
# and the whole design is routed again from its guides.
proc route_again {} {
  global build
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
for {set attempt 0} {[catch route_again message]} {incr attempt} {
  utl::warn FLW 986 "detailed route stopped: $message"
  set pins {}
  foreach pattern {{Pin (\S+) does not have access point} {No access point for (\S+)/(\S+) } {Term (\S+) \(}} {
    foreach {match first second} [regexp -all -inline $pattern $message] {
      lappend pins [expr {$second ne "" ? "$first/$second" : $first}]
    }
  }
  if {$attempt >= 5 || ![llength $pins]} {
    if {$attempt >= 6} {
      error $message
    }
    utl::warn FLW 987 "every signal wire is removed and routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set attempt 5
    continue
  }
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
      error "$message (no pin $pin)"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      utl::info FLW 988 "[$net getName] routed again for $pin"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_again
}
check_antennas -report_file $build/reports/5_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 989 "unrouted nets remain"
}
global_connect
save_design 5_eco
