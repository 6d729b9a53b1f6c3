name,figure,value
saimaa_demod,bench_cycles,31920
saimaa_demod,bench_frame_latency_cycles,264
saimaa_demod,bench_hop_overhead_cycles,5
saimaa_demod,bench_symbol_cycles,4
saimaa_demod,cell_area_um2,7503.64
saimaa_demod,core_area_um2,25870.1
saimaa_demod,die_area_um2,27647.1
saimaa_demod,excepted_endpoints,184
saimaa_demod,exceptions,6
saimaa_demod,hold_slack_ns,0.00869
saimaa_demod,max_delays_ns,11.111
saimaa_demod,period_ns,1.111
saimaa_demod,power_mw,61.8253
saimaa_demod,setup_slack_ns,0.032854
saimaa_demod,synth_cells,36850
saimaa_demod,timed_endpoints,40386
saimaa_demod,wire_length_um,299372
saimaa_demod_fast,bench_cycles,34536
saimaa_demod_fast,bench_frame_latency_cycles,264
saimaa_demod_fast,bench_hop_overhead_cycles,5
saimaa_demod_fast,bench_symbol_cycles,4
saimaa_demod_fast,cell_area_um2,7583.23
saimaa_demod_fast,core_area_um2,25870.1
saimaa_demod_fast,die_area_um2,27647.1
saimaa_demod_fast,excepted_endpoints,184
saimaa_demod_fast,exceptions,6
saimaa_demod_fast,hold_slack_ns,0.008773
saimaa_demod_fast,max_delays_ns,11
saimaa_demod_fast,period_ns,1
saimaa_demod_fast,power_mw,66.3784
saimaa_demod_fast,setup_slack_ns,0.04048
saimaa_demod_fast,synth_cells,37208
saimaa_demod_fast,timed_endpoints,40386
saimaa_demod_fast,wire_length_um,303174
saimaa_demod_flight,bench_cycles,31920
saimaa_demod_flight,bench_frame_latency_cycles,264
saimaa_demod_flight,bench_hop_overhead_cycles,5
saimaa_demod_flight,bench_symbol_cycles,4
saimaa_demod_flight,cell_area_um2,7506.78
saimaa_demod_flight,core_area_um2,25870.1
saimaa_demod_flight,die_area_um2,27647.1
saimaa_demod_flight,excepted_endpoints,184
saimaa_demod_flight,exceptions,6
saimaa_demod_flight,flight_changed_cells_pct,0.0870868
saimaa_demod_flight,hold_slack_ns,0.004042
saimaa_demod_flight,max_delays_ns,11.111
saimaa_demod_flight,period_ns,1.111
saimaa_demod_flight,power_mw,61.826
saimaa_demod_flight,setup_slack_ns,0.032854
saimaa_demod_flight,synth_cells,36850
saimaa_demod_flight,timed_endpoints,40386
saimaa_demod_flight,wire_length_um,299416
saimaa_demod_flight_header_eco,bench_cycles,31920
saimaa_demod_flight_header_eco,bench_frame_latency_cycles,264
saimaa_demod_flight_header_eco,bench_hop_overhead_cycles,5
saimaa_demod_flight_header_eco,bench_symbol_cycles,4
saimaa_demod_flight_header_eco,cell_area_um2,7506.78
saimaa_demod_flight_header_eco,core_area_um2,25870.1
saimaa_demod_flight_header_eco,die_area_um2,27647.1
saimaa_demod_flight_header_eco,excepted_endpoints,184
saimaa_demod_flight_header_eco,exceptions,6
saimaa_demod_flight_header_eco,header_eco_cells_added,0
saimaa_demod_flight_header_eco,hold_slack_ns,0.004042
saimaa_demod_flight_header_eco,max_delays_ns,11.111
saimaa_demod_flight_header_eco,period_ns,1.111
saimaa_demod_flight_header_eco,power_mw,61.8369
saimaa_demod_flight_header_eco,setup_slack_ns,0.032853
saimaa_demod_flight_header_eco,synth_cells,36541
saimaa_demod_flight_header_eco,timed_endpoints,40386
saimaa_demod_flight_header_eco,wire_length_um,300734
saimaa_demod_header_eco,bench_cycles,31920
saimaa_demod_header_eco,bench_frame_latency_cycles,264
saimaa_demod_header_eco,bench_hop_overhead_cycles,5
saimaa_demod_header_eco,bench_symbol_cycles,4
saimaa_demod_header_eco,cell_area_um2,7503.64
saimaa_demod_header_eco,core_area_um2,25870.1
saimaa_demod_header_eco,die_area_um2,27647.1
saimaa_demod_header_eco,excepted_endpoints,184
saimaa_demod_header_eco,exceptions,6
saimaa_demod_header_eco,header_eco_cells_added,0
saimaa_demod_header_eco,hold_slack_ns,0.008688
saimaa_demod_header_eco,max_delays_ns,11.111
saimaa_demod_header_eco,period_ns,1.111
saimaa_demod_header_eco,power_mw,61.8337
saimaa_demod_header_eco,setup_slack_ns,0.032854
saimaa_demod_header_eco,synth_cells,36541
saimaa_demod_header_eco,timed_endpoints,40386
saimaa_demod_header_eco,wire_length_um,300669
