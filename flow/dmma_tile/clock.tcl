source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_design 3_place
set_dont_use $dont_use_placed

# tree in the flop threshold voltage; the platform's clock wire estimate is M3-like, the tree runs on M5
set clock_vt [vt_tag [lindex $vt_list 0]]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
  -sink_clustering_enable
repair_clock_nets
global_connect
detailed_placement
check_placement -verbose

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $build/reports/4_cts_clock.rpt
report_clock_min_period >> $build/reports/4_cts_clock.rpt

# setup at SS, then hold at FF with scan_en free so that the shift paths are repaired too
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 4_cts
save_design 4_cts
