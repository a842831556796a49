read_db build/dmma_tile/4_cts.odb
write_verilog build/power/dmma_tile_4_cts.v
