set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in functional operation, which opens the register path of every scan flop
set_case_analysis 0 [get_ports scan_en]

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

# west and east neighbours: a pass register, the pin, the channel and the next register share one cycle
set west_inputs [get_ports {a_in_* dr_in_*}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set east_outputs [get_ports {a_out_* dr_out_*}]
set_output_delay {*}$outside -max 800 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# feeder and reset from the core
set south_inputs [get_ports {fd_* rst_n}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# scan chains
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
