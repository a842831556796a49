source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_design 3_1_global_place
set_dont_use $dont_use_placed
estimate_parasitics -placement

# repair_design leaves nets under case analysis alone, so it runs with scan_en free to build its tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# setup repair at SS; the long load spine can leave a slew just over its limit behind, which a
# second design repair mends
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 3_place
save_design 3_place
write_def $build/3_place.def

# the picture's LEF/DEF reader takes the macro abstracts from the folder of the DEF
foreach macro $macros {
  file copy -force $platform_dir/lef/$macro.lef $build
}
file copy -force $partition_lef $build

# congestion estimate from a global route that is not kept
utl::teeStringBegin
global_route -allow_congestion -verbose
set routes [utl::teeStringEnd]
regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> horizontal vertical overflow
set report [open $build/reports/3_place.rpt a]
puts $report "global route overflow $overflow ($horizontal horizontal, $vertical vertical)"
close $report
