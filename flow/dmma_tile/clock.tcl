source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

load_design 3_place
set_dont_use $dont_use_placed

# tree in the flop threshold voltage; the platform's clock wire estimate is M3-like, the tree runs on M5
set clock_vt [vt_tag [lindex $vt_list 0]]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable
repair_clock_nets

# Leaf nets route on the signal layers, where a register 63 um from its leaf buffer saw 61 ps of
# clock slew at TT. Registers more than 40 um from their leaf buffer get a copy of it next to them,
# fed from the buffer's own input net, whose long wire then routes on the clock layers. A buffer
# left without a register is removed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend leaves $net $iterm
    }
  }
}
foreach {net driver} $leaves {
  lassign [$driver getAvgXY] found x y
  set groups {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) <= 40 * $dbu} {
      continue
    }

    # far registers within 20 um of a group's first register share its copy
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= 20 * $dbu} {
        lset groups $index 2 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $sink_x $sink_y [list $iterm]]
    }
  }

  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set index 0
  foreach group $groups {
    set members [lindex $group 2]
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_far$index"]
    set branch [odb::dbNet_create $block "[$net getName]_far$index"]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 921 "[llength $members] registers moved from [$net getName] to a copy of its buffer"
    incr index
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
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
