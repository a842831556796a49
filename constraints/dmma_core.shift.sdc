set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has only a typical view, so it carries twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# command port
set_input_delay {*}$core -max 625 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 560 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# load port
set_input_delay {*}$core -max 500 [get_ports {ld_valid ld_data*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core -max 560 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# result port
set_output_delay {*}$core -max 560 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]
set_input_delay {*}$core -max 625 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# ahb-lite slave; hresetn is timed to hclk like the bus
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 1250 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan chains: 0 to 38 on clk, 39 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 560 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# rst_n may change at any time and enters through a two-register synchronizer, so it carries no
# clock; the bound keeps its wire within one functional clk cycle of the first stage
set_input_delay 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]

# clk and hclk stay asynchronous while shifting, and each domain has chains of its own. The functional
# crossings keep the bound of the func mode, one functional clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the crossings have no hold relation, since the clocks' phase is unknown
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
