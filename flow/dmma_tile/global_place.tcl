source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

load_design 2_floorplan
set_dont_use $dont_use_placed

# port buffers; buffer_ports leaves out scan_en, which case analysis holds
buffer_ports
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$enable getName] -buffer_name scan_en_buffer -net_name scan_en_buffered
global_connect

# timing-driven placement keeps the buffers of its own repair, which need their supplies
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
stitch_scan_chains clk {0 1 2 3}
global_connect
estimate_parasitics -placement

check_constraints
check_macros R0
check_supplies -floorplanning
report_stage 3_1_global_place
save_design 3_1_global_place

# shift constraints; OpenSTA passes no edge through a clock gate whose SE is held high, so the
# registers behind the gates stay untimed here and are left to sign-off
read_constraints $sdc_shift
check_constraints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
