source flow/lib/flow.tcl
source flow/lib/checks.tcl

load_design 5_eco
set ::clock_tree_built 1
read_constraints $sdc_func

# fill, decaps first
set fill_cells [fill_masters $vt_list]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
save_design 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/6_final_pg.v

# extraction with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
