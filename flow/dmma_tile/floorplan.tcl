source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_lef $tech_lef
foreach lef [cell_lefs $vt_list] {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func

# outline from the cell area with every flop counted as its scan twin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# die of the given aspect around a core of the given utilization; core width on the site and M5
# track grids, core height in whole rows
set core_area [expr {$cell_area / $utilization}]
set margins [expr {2 * $core_margin}]
set die_width [expr {(($aspect_ratio + 1) * $margins + sqrt(pow(($aspect_ratio - 1) * $margins, 2) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set column_grid 0.432
set core_width [expr {$column_grid * round(($die_width - $margins) / $column_grid)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# west and east pins, A stream on the lower half and drain on the upper half, alternating M4 and M6;
# each east pin takes the offset and layer of its west partner
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set m6_straps [strap_spans M6 y]
set pin_length 0.2
set groups [list \
  a_in_ [expr {$core_margin + 1.0}] [expr {$die_height / 2 - 0.5}] \
  dr_in_ [expr {$die_height / 2 + 0.5}] [expr {$die_height - $core_margin - 1.0}]]
foreach {prefix low high} $groups {
  set names [lsort -dictionary [lsearch -all -inline -glob $ports ${prefix}*]]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  set last {M4 0 M6 0}
  foreach name $names {
    set layer [lindex $west_east_pin_layers [expr {$index % 2}]]
    set spans [expr {$layer eq "M6" ? $m6_straps : {}}]
    set position [expr {max($low + $index * $pitch, [dict get $last $layer] + 0.2)}]
    set y [free_track $layer y $position $spans 0.1]
    dict set last $layer $y
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set size [list $pin_length [expr {$width / double($dbu)}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size $size
    set partner [string map {_in_ _out_} $name]
    place_pin -pin_name $partner -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size $size
    incr index
  }
}

# south pins, clock and reset in the middle of the feeder bus
set feeder [lsort -dictionary [lsearch -all -inline -glob $ports {fd_data*}]]
set names [concat \
  [lsort -dictionary [lsearch -all -inline -glob $ports {scan_in*}]] scan_en fd_valid fd_kind \
  [lsort -dictionary [lsearch -all -inline -glob $ports {fd_row*}]] \
  [lrange $feeder 0 31] clk rst_n [lrange $feeder 32 end] \
  [lsort -dictionary [lsearch -all -inline -glob $ports {scan_out*}]]]
set m5_straps [strap_spans $south_pin_layer x]
set width [[[ord::get_db_tech] findLayer $south_pin_layer] getWidth]
set size [list [expr {$width / double($dbu)}] $pin_length]
set low [expr {$core_margin + 1.0}]
set pitch [expr {($die_width - 2 * $low) / [llength $names]}]
set index 0
set x 0
foreach name $names {
  set x [free_track $south_pin_layer x [expr {max($low + $index * $pitch, $x + 0.2)}] $m5_straps 0.1]
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$pin_length / 2}]] -pin_size $size
  incr index
}

# scan flops
swap_scan_flops scan_en $tie_low_cell
global_connect

# ties
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
global_connect

check_supplies -floorplanning
check_macros R0
save_design 2_floorplan

# floorplan figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set logic_area 0.0
set tap_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match TIE* [$master getName]]} {
    set tie_area [expr {$tie_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-24s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-24s %.1f um2" "cell area" $logic_area]
puts $report [format "%-24s %.1f um2" "tap area" $tap_area]
puts $report [format "%-24s %.1f um2" "tie area" $tie_area]
puts $report [format "%-24s %.2f%%" utilization [expr {100 * $logic_area / $core_area}]]
puts $report [format "%-24s %.2f%%" "utilization with taps" [expr {100 * ($logic_area + $tap_area) / $core_area}]]
puts $report [format "%-24s %.2f%%" "with taps and ties" [expr {100 * ($logic_area + $tap_area + $tie_area) / $core_area}]]
close $report
