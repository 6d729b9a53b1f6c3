name,figure,value
saimaa_demod,bench_cycles,31919
saimaa_demod,bench_frame_latency_cycles,263
saimaa_demod,bench_hop_overhead_cycles,5
saimaa_demod,bench_symbol_cycles,4
saimaa_demod,cell_area_um2,7113.41
saimaa_demod,core_area_um2,25870.1
saimaa_demod,die_area_um2,27647.1
saimaa_demod,excepted_endpoints,184
saimaa_demod,exceptions,6
saimaa_demod,hold_slack_ns,0.009089
saimaa_demod,max_delays_ns,11.111
saimaa_demod,period_ns,1.111
saimaa_demod,power_mw,61.6529
saimaa_demod,setup_slack_ns,0.033707
saimaa_demod,synth_cells,34620
saimaa_demod,timed_endpoints,39826
saimaa_demod,wire_length_um,278266
