name,figure,value
crx_slice,bench_symbols_per_core_cycle,16
crx_slice,bench_update_latency_div2_cycles,6
crx_slice,cell_area_um2,6484.72
crx_slice,core_area_um2,11488.6
crx_slice,die_area_um2,11980.3
crx_slice,excepted_endpoints,0
crx_slice,exceptions,1
crx_slice,hold_slack_ns,0.013599
crx_slice,period_ns,0.9412
crx_slice,power_mw,23.2926
crx_slice,setup_slack_ns,0.01692
crx_slice,synth_cells,45128
crx_slice,timed_endpoints,22493
crx_slice,wire_length_um,234916
