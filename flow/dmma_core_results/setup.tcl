source flow/dmma_core/setup.tcl

# the functional ECO of release 1.2 on the routed core of release 1.1
set eco_start build/dmma_core/5_eco.odb
set eco_start_spef build/dmma_core/6_final.spef
set eco_frozen_netlist build/dmma_core/1_synth.v
set eco_netlist build/dmma_core_results/1_synth.v

# every new cell and net carries this prefix
set eco_prefix eco_results

# scan chains of each clock port
set eco_chains {clk {32 33 34 35 36 37 38} hclk {39}}

# the flow's clock leaves drive at most this many pins
set eco_leaf_pins 16
