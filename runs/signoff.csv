name,figure,value
dmma_core,bench_idle_end_ns,8385
dmma_core,bench_idle_start_ns,5986
dmma_core,bench_load_end_ns,4790
dmma_core,bench_load_start_ns,2231
dmma_core,bench_step_cycles,256
dmma_core,cell_area_um2,2760.05
dmma_core,core_area_um2,109055
dmma_core,die_area_um2,112243
dmma_core,excepted_endpoints,306
dmma_core,exceptions,12
dmma_core,hold_slack_ns,0.006674
dmma_core,max_delays_ns,1.25
dmma_core,period_ns,1.25
dmma_core,power_mw,134.403
dmma_core,setup_slack_ns,0.121021
dmma_core,synth_cells,11622
dmma_core,timed_endpoints,23132
dmma_core,wire_length_um,314049
dmma_core_results,bench_idle_end_ns,8385
dmma_core_results,bench_idle_start_ns,5986
dmma_core_results,bench_load_end_ns,4790
dmma_core_results,bench_load_start_ns,2231
dmma_core_results,bench_step_cycles,256
dmma_core_results,cell_area_um2,2823.45
dmma_core_results,core_area_um2,109055
dmma_core_results,die_area_um2,112243
dmma_core_results,excepted_endpoints,434
dmma_core_results,exceptions,12
dmma_core_results,hold_slack_ns,0.005028
dmma_core_results,max_delays_ns,1.25
dmma_core_results,period_ns,1.25
dmma_core_results,power_mw,134.439
dmma_core_results,setup_slack_ns,0.046582
dmma_core_results,synth_cells,11903
dmma_core_results,timed_endpoints,23556
dmma_core_results,wire_length_um,315328
dmma_tile,bench_idle_end_ns,8385
dmma_tile,bench_idle_start_ns,5986
dmma_tile,bench_load_end_ns,4790
dmma_tile,bench_load_start_ns,2231
dmma_tile,bench_step_cycles,256
dmma_tile,cell_area_um2,4298.77
dmma_tile,core_area_um2,7539.38
dmma_tile,die_area_um2,7981.09
dmma_tile,excepted_endpoints,0
dmma_tile,exceptions,2
dmma_tile,hold_slack_ns,0.007563
dmma_tile,period_ns,1.25
dmma_tile,power_mw,7.61812
dmma_tile,setup_slack_ns,0.03829
dmma_tile,synth_cells,34688
dmma_tile,timed_endpoints,10798
dmma_tile,wire_length_um,193032
