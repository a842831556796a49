source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_design 4_cts
set_dont_use $dont_use_placed
set ::clock_tree_built 1
read_constraints $sdc_func

# global route, then design and timing repair on its parasitics
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup is repaired to 30 ps, which the threshold voltage swap below keeps; the core's flat timing
# reads up to 6 ps worse than the tile alone. Near the target, hold slack fell by up to 7.3 ps from
# global-route parasitics to the extracted layout.
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

set hold_cells {HB*xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# antennas before the detailed route
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing

# Threshold voltage by slack, SLVT to LVT, then LVT to RVT, on the footprints of the same cells.
# Every data cell whose pins keep 40 ps of setup is swapped at once. Swaps are then undone on pins
# that fall below 30 ps of setup, and on the nets of register inputs that fall below 8 ps of hold,
# since the smaller pins of the slower cells also speed up the other loads of a net. Cells on the
# clock network other than the registers keep their flavor, since the tree was balanced on it. The
# parasitics are estimated again after every change, because the timer otherwise keeps the delays
# of the old masters.
proc swap_threshold_voltage {from to} {
  set db [ord::get_db]
  set swapped {}
  set slower {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base] || [$master getType] ne "CORE"
        || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
      continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]]]
    if {![string match SDF* $base] && [llength [lmap pin $pins {expr {[sta::is_clock $pin] ? $pin : [continue]}}]]} {
      continue
    }
    if {[$db findMaster ${base}_ASAP7_75t_$to] ne "NULL"
        && [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] > 40} {
      lappend swapped $inst [$master getName]
      lappend slower [$db findMaster ${base}_ASAP7_75t_$to]
    }
  }
  set count [expr {[llength $swapped] / 2}]
  set failed [catch {
    foreach {inst master} $swapped target $slower {
      $inst swapMaster $target
    }
    for {set round 0} {$round < 10} {incr round} {
      estimate_parasitics -global_routing
      set failing {}
      foreach {inst master} $swapped {
        set pins [get_pins -of_objects [get_cells [$inst getName]]]
        if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] < 30} {
          dict set failing $inst $master
        }
      }
      set by_name [dict create {*}[concat {*}[lmap {inst master} $swapped {list [$inst getName] $inst}]]]
      foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < 8} {
          foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $by_name $name]} {
              set inst [dict get $by_name $name]
              dict set failing $inst [dict get $swapped $inst]
            }
          }
        }
      }
      if {![dict size $failing]} {
        break
      }
      dict for {inst master} $failing {
        $inst swapMaster [$db findMaster $master]
      }
      set swapped [dict filter $swapped script {inst master} {expr {![dict exists $failing $inst]}}]
    }
    estimate_parasitics -global_routing
    if {[sta::worst_slack -max -corner ss] < 30 || [sta::worst_slack -min -corner ff] < $::hold_floor} {
      error "setup [sta::worst_slack -max -corner ss] ps, hold [sta::worst_slack -min -corner ff] ps"
    }
  } message]
  if {$failed} {
    foreach {inst master} $swapped {
      $inst swapMaster [$db findMaster $master]
    }
    estimate_parasitics -global_routing
    utl::warn FLW 942 "$from to $to: every swap undone ($message)"
    return
  }
  utl::info FLW 941 "$from to $to: [dict size $swapped] of $count cells kept, $round rounds of undoing"
}

# leakage at SS before and after
set hold_floor [expr {min(8.0, [sta::worst_slack -min -corner ff])}]
report_power -corner ss > $build/reports/5_leakage_before.rpt
swap_threshold_voltage SL L
swap_threshold_voltage L R
report_power -corner ss > $build/reports/5_leakage_after.rpt

report_stage 5_1_global_route
save_design 5_1_global_route

detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the detailed route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 970 "unrouted nets remain"
}
global_connect
save_design 5_route
