name,figure,value
crx_slice,bench_symbols_per_core_cycle,16
crx_slice,bench_update_latency_div2_cycles,6
crx_slice,cell_area_um2,6813.2
crx_slice,core_area_um2,11488.6
crx_slice,die_area_um2,11980.3
crx_slice,excepted_endpoints,0
crx_slice,exceptions,1
crx_slice,hold_slack_ns,0.012033
crx_slice,period_ns,0.9412
crx_slice,power_mw,23.6065
crx_slice,setup_slack_ns,0.018758
crx_slice,synth_cells,45128
crx_slice,timed_endpoints,22493
crx_slice,wire_length_um,240300
thurso_crx,bench_symbols_per_core_cycle,16
thurso_crx,bench_update_latency_div2_cycles,6
thurso_crx,cell_area_um2,5326.72
thurso_crx,core_area_um2,210552
thurso_crx,die_area_um2,212617
thurso_crx,excepted_endpoints,32
thurso_crx,exceptions,10
thurso_crx,hold_slack_ns,0.000748
thurso_crx,max_delays_ns,2.353
thurso_crx,period_ns,0.9412
thurso_crx,power_mw,34.7937
thurso_crx,setup_slack_ns,-0.000967
thurso_crx,synth_cells,23437
thurso_crx,timed_endpoints,21294
thurso_crx,wire_length_um,968392
