set design dmma_tile

# synthesis
set verilog_files [concat [lsort [glob rtl/tile/*.v]] rtl/dmma_clock_gate.v]
set include_files rtl/dmma_config.vh
set include_dirs rtl
set vt_list {LVT RVT SLVT}
set abc_delay_ps 900

# constraints
set sdc_func constraints/dmma_tile.func.sdc
set sdc_shift constraints/dmma_tile.shift.sdc

# floorplan
set utilization 0.58
set aspect_ratio 3.0
set core_margin 1.08
set tap_distance 25
set west_east_pin_layers {M4 M6}
set south_pin_layer M5

# placement and routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set place_density 0.68
