set design dmma_core

# synthesis
set verilog_files [concat [lsort [glob -nocomplain rtl/core/*.v]] rtl/dmma_clock_gate.v rtl/dmma_sram.v rtl/dmma_sync.v]
set include_files rtl/dmma_config.vh
set include_dirs rtl
set vt_list {LVT RVT SLVT}
set abc_delay_ps 900
set macros {fakeram_256x64}
set partition_files rtl/tile/dmma_tile.v

# constraints
set sdc_func constraints/dmma_core.func.sdc
set sdc_shift constraints/dmma_core.shift.sdc

# placement and routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
