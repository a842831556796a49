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
read_spef $spef

# The port budgets count from the mean clock arrival at the registers, which the constraints take
# when they are read. Read before the extracted wires, they left ld_data 8.9 ps short of hold at FF
# under sign-off on core-16c, so they are read again after every read_spef.
read_constraints $sdc_func
report_stage 5_eco_before

set block [ord::get_db_block]
# cells and wires before the changes
proc snapshot {} {
  global block before wired touched_nets
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
}
snapshot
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
# tile's internal latency included, which its view gives without derates, so the goal, the stages
# and that latency are scaled by it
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

# latest arrival below one input pin of the clock network
proc latest_sink_of {iterm} {
  global tile_internal
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [latest_sink [[$inst findITerm Y] getNet]]
  }
  if {[string match ICG* $master]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return -1e9
    }
    return [latest_sink [[$inst findITerm GCLK] getNet]]
  }
  set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return -1e9
  }
  if {$master eq "dmma_tile"} {
    set arrival [expr {$arrival + $tile_internal}]
  }
  return $arrival
}

proc latest_sink {net} {
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [latest_sink_of $iterm])}]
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

# Chains are nested where the clock stage shared a delay between groups: a chain is judged after
# the chains above it, with the stages that they lose taken off its latest sink.
proc chains_above {inst chain_of} {
  set above {}
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $chain_of [$inst getName]]} {
      lappend above [dict get $chain_of [$inst getName]]
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [lsort -unique $above]
}

set chains {}
set chain_of {}
foreach {prefix stage} [list clk_group_delay_ $bufx2_stage clk_tile_delay_ $tile_stage] {
  foreach chain [delay_chains $prefix] {
    set index [llength $chains]
    lappend chains [list $prefix $stage $chain]
    foreach inst $chain {
      dict set chain_of [$inst getName] $index
    }
  }
}
set ranked {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set above [chains_above [lindex [lindex $chains $index] 2 0] $chain_of]
  lappend ranked [list $index [llength $above] $above]
}

# A chain that the clock stage shared between groups loses only what each of its branches can lose,
# and the chains below take the rest. The registers on its last net count as one branch.
proc branch_latest {net} {
  set registers -1e9
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend branches [latest_sink_of $iterm]
    } else {
      set registers [expr {max($registers, [latest_sink_of $iterm])}]
    }
  }
  if {$registers > -1e9} {
    lappend branches $registers
  }
  return [tcl::mathfunc::min {*}$branches]
}

set plan {}
set removed_delay {}
foreach entry [lsort -integer -index 1 $ranked] {
  lassign $entry index depth above
  lassign [lindex $chains $index] prefix stage chain
  set latest [branch_latest [[[lindex $chain end] findITerm Y] getNet]]
  foreach ancestor $above {
    if {[dict exists $removed_delay $ancestor]} {
      set latest [expr {$latest - [dict get $removed_delay $ancestor]}]
    }
  }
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
    dict set removed_delay $index [expr {$count * $stage}]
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
# A round repairs hold on the extracted wires, moves only new and resized cells, and routes their
# nets again. Removed stages leave their nets with estimated wires until then.


# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231): that
# net's wires go too and the route runs again; after five such rounds every signal wire is removed
# and the whole design is routed again from its guides.
proc route_again {} {
  global build
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

proc route_changed {} {
  global block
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
}

proc repair_round {spef} {
  global block before wired touched_nets build sdc_func
  estimate_parasitics -placement
  read_spef $spef
  read_constraints $sdc_func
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

  # The router takes every net without a wire. Hold repair removed the wires of 73 nets itself on
  # core-12's routed database and of none on core-13's, so all of them are counted.
  set new_nets 0
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[dict exists $wired [$net getName]]} {
      incr unwired
    } else {
      incr new_nets
    }
  }
  utl::info FLW 985 "[expr {$new_nets + $unwired}] nets routed again: $new_nets new, $unwired with their wires removed ($rerouted here)"
  global_route -end_incremental
  global_connect
  route_changed
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_again
  }
}

repair_round $spef

# On core-14a the first round left hold at FF 7.7 ps short on an SRAM input, since the nets routed
# again and the clock nets that lost stages had been timed on estimates. Further rounds take the
# extraction of the routed result, in a session of its own as above, until hold at FF holds 2 ps.
for {set round 2} {$round <= 4} {incr round} {
  save_design 5_eco
  set spef $build/5_eco_round.spef
  exec env BLOCK=$::env(BLOCK) THREADS=$::env(THREADS) DB=$build/5_eco.odb SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/dmma_core/extract.tcl >& $build/logs/5_eco_extract_$round.log
  read_spef $spef
  read_constraints $sdc_func
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min -corner ff]
  set_case_analysis 0 [get_ports scan_en]
  utl::info FLW 990 [format "ECO round %d: hold at FF %.1f ps on the extracted wires" $round $hold]
  if {$hold >= 2.0} {
    break
  }
  if {$round == 4} {
    utl::error FLW 991 "hold at FF is still $hold ps after three rounds"
  }
  snapshot
  set touched_nets {}
  global_route -start_incremental

  # On core-16a repair_timing left a scan input at 1.9 ps in two rounds, reporting it repaired
  # without a change, so in the last round a kit hold cell goes in front of every pin still under
  # 2 ps.
  if {$round >= 3} {
    unset_case_analysis [get_ports scan_en]
    set short {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -slack_max 2.0] {
      lappend short [get_full_name [$path_end pin]]
    }
    set_case_analysis 0 [get_ports scan_en]
    set index 0
    foreach pin [lsort -unique $short] {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_[vt_tag [lindex $vt_list 0]]] 0] -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_${index}_net
      utl::info FLW 992 "hold cell ahead of $pin"
      incr index
    }
  }
  repair_round $spef
}
file delete $spef

check_antennas -report_file $build/reports/5_eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 989 "unrouted nets remain"
}
global_connect
save_design 5_eco
