read_db build/dmma_tile/$::env(POWER_STAGE).odb
write_verilog build/power/dmma_tile_replay_cells.v
