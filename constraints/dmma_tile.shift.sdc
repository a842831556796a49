set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held high while the chains shift, which opens every clock gate and selects every scan input
set_case_analysis 1 [get_ports scan_en]

# boundary cells; views are written with ::port_driver set to none, since a view counts the driver into every arc
if {![info exists ::port_driver]} {
  set ::port_driver BUFx4_ASAP7_75t_R
}
if {$::port_driver ne "none"} {
  set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports keep their func budgets
set data_inputs [get_ports {a_in_* dr_in_* fd_* rst_n}]
set_input_delay {*}$outside -max 450 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {a_out_* dr_out_*}]
set_output_delay {*}$outside -max 800 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
