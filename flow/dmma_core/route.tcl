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

# margins, since extraction after the detailed route left five slews over the limit (runs/core-08.rst)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
# The ECO stage repairs hold again on the extracted wires, so the margin here covers the usual
# change only (runs/core-14.rst). Before that stage, 20 ps served for misses of up to 21 ps at FF.
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# antennas before the detailed route
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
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
