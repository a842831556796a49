set design dmma_core

# synthesis
set verilog_files [concat [lsort [glob -nocomplain rtl/core/*.v]] rtl/dmma_clock_gate.v rtl/dmma_sram.v rtl/dmma_sync.v]
set include_files rtl/dmma_config.vh
set include_dirs rtl
set vt_list {LVT RVT SLVT}
set abc_delay_ps 900
set macros {fakeram_256x64}
set partition_files rtl/tile/dmma_tile.v

# hardened tile
set partition_lef build/dmma_tile/views/dmma_tile.lef
set partition_gds build/dmma_tile/6_final.gds
set partition_liberty {
  SS build/dmma_tile/views/dmma_tile_SS.lib
  TT build/dmma_tile/views/dmma_tile_TT.lib
  FF build/dmma_tile/views/dmma_tile_FF.lib
}

# constraints
set sdc_func constraints/dmma_core.func.sdc
set sdc_shift constraints/dmma_core.shift.sdc

# floorplan
set core_margin 2.16
set channel_width 8.208
set band_height 9.6
set west_block_width 40.608
set east_block_width 17.28
set a_feeder_width 8.64
set macro_halo 1.08
set tap_distance 25
set edge_pin_layers {M4 M6}
set south_pin_layer M5

# placement and routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set place_density 0.60
