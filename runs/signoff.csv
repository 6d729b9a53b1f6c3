name,figure,value
saimaa_demod,bench_cycles,31920
saimaa_demod,bench_frame_latency_cycles,264
saimaa_demod,bench_hop_overhead_cycles,5
saimaa_demod,bench_symbol_cycles,4
saimaa_demod,cell_area_um2,7601.63
saimaa_demod,core_area_um2,25870.1
saimaa_demod,die_area_um2,27647.1
saimaa_demod,excepted_endpoints,184
saimaa_demod,exceptions,6
saimaa_demod,hold_slack_ns,0.00876
saimaa_demod,max_delays_ns,11.111
saimaa_demod,period_ns,1.111
saimaa_demod,power_mw,37.614
saimaa_demod,setup_slack_ns,0.03648
saimaa_demod,synth_cells,36873
saimaa_demod,timed_endpoints,40414
saimaa_demod,wire_length_um,308448
saimaa_demod_compact,bench_cycles,31920
saimaa_demod_compact,bench_frame_latency_cycles,264
saimaa_demod_compact,bench_hop_overhead_cycles,5
saimaa_demod_compact,bench_symbol_cycles,4
saimaa_demod_compact,cell_area_um2,7482.56
saimaa_demod_compact,core_area_um2,22029.4
saimaa_demod_compact,die_area_um2,23671.4
saimaa_demod_compact,excepted_endpoints,184
saimaa_demod_compact,exceptions,6
saimaa_demod_compact,hold_slack_ns,0.008932
saimaa_demod_compact,max_delays_ns,11.111
saimaa_demod_compact,period_ns,1.111
saimaa_demod_compact,power_mw,37.559
saimaa_demod_compact,setup_slack_ns,0.021409
saimaa_demod_compact,synth_cells,36873
saimaa_demod_compact,timed_endpoints,40414
saimaa_demod_compact,wire_length_um,284209
saimaa_demod_compact_flight,bench_cycles,31920
saimaa_demod_compact_flight,bench_frame_latency_cycles,264
saimaa_demod_compact_flight,bench_hop_overhead_cycles,5
saimaa_demod_compact_flight,bench_symbol_cycles,4
saimaa_demod_compact_flight,cell_area_um2,7483.87
saimaa_demod_compact_flight,core_area_um2,22029.4
saimaa_demod_compact_flight,die_area_um2,23671.4
saimaa_demod_compact_flight,excepted_endpoints,184
saimaa_demod_compact_flight,exceptions,6
saimaa_demod_compact_flight,flight_changed_cells_pct,0.037177
saimaa_demod_compact_flight,hold_slack_ns,0.004135
saimaa_demod_compact_flight,max_delays_ns,11.111
saimaa_demod_compact_flight,period_ns,1.111
saimaa_demod_compact_flight,power_mw,37.5608
saimaa_demod_compact_flight,setup_slack_ns,0.021411
saimaa_demod_compact_flight,synth_cells,36873
saimaa_demod_compact_flight,timed_endpoints,40414
saimaa_demod_compact_flight,wire_length_um,284229
saimaa_demod_fast,bench_cycles,34536
saimaa_demod_fast,bench_frame_latency_cycles,264
saimaa_demod_fast,bench_hop_overhead_cycles,5
saimaa_demod_fast,bench_symbol_cycles,4
saimaa_demod_fast,cell_area_um2,7549.06
saimaa_demod_fast,core_area_um2,25870.1
saimaa_demod_fast,die_area_um2,27647.1
saimaa_demod_fast,excepted_endpoints,184
saimaa_demod_fast,exceptions,6
saimaa_demod_fast,hold_slack_ns,0.008834
saimaa_demod_fast,max_delays_ns,11
saimaa_demod_fast,period_ns,1
saimaa_demod_fast,power_mw,38.5264
saimaa_demod_fast,setup_slack_ns,0.029799
saimaa_demod_fast,synth_cells,37293
saimaa_demod_fast,timed_endpoints,40414
saimaa_demod_fast,wire_length_um,309178
saimaa_demod_flight,bench_cycles,31920
saimaa_demod_flight,bench_frame_latency_cycles,264
saimaa_demod_flight,bench_hop_overhead_cycles,5
saimaa_demod_flight,bench_symbol_cycles,4
saimaa_demod_flight,cell_area_um2,7603.38
saimaa_demod_flight,core_area_um2,25870.1
saimaa_demod_flight,die_area_um2,27647.1
saimaa_demod_flight,excepted_endpoints,184
saimaa_demod_flight,exceptions,6
saimaa_demod_flight,flight_changed_cells_pct,0.0463682
saimaa_demod_flight,hold_slack_ns,0.004233
saimaa_demod_flight,max_delays_ns,11.111
saimaa_demod_flight,period_ns,1.111
saimaa_demod_flight,power_mw,37.6154
saimaa_demod_flight,setup_slack_ns,0.03648
saimaa_demod_flight,synth_cells,36873
saimaa_demod_flight,timed_endpoints,40414
saimaa_demod_flight,wire_length_um,308494
saimaa_demod_wide,bench_cycles,31923
saimaa_demod_wide,bench_frame_latency_cycles,267
saimaa_demod_wide,bench_hop_overhead_cycles,5
saimaa_demod_wide,bench_symbol_cycles,4
saimaa_demod_wide,cell_area_um2,7431.06
saimaa_demod_wide,core_area_um2,22029.4
saimaa_demod_wide,die_area_um2,23671.4
saimaa_demod_wide,excepted_endpoints,184
saimaa_demod_wide,exceptions,6
saimaa_demod_wide,hold_slack_ns,0.009397
saimaa_demod_wide,max_delays_ns,11.111
saimaa_demod_wide,period_ns,1.111
saimaa_demod_wide,power_mw,36.3411
saimaa_demod_wide,setup_slack_ns,0.037722
saimaa_demod_wide,synth_cells,36718
saimaa_demod_wide,timed_endpoints,40592
saimaa_demod_wide,wire_length_um,271168
saimaa_demod_wide_flight,bench_cycles,31923
saimaa_demod_wide_flight,bench_frame_latency_cycles,267
saimaa_demod_wide_flight,bench_hop_overhead_cycles,5
saimaa_demod_wide_flight,bench_symbol_cycles,4
saimaa_demod_wide_flight,cell_area_um2,7432.96
saimaa_demod_wide_flight,core_area_um2,22029.4
saimaa_demod_wide_flight,die_area_um2,23671.4
saimaa_demod_wide_flight,excepted_endpoints,184
saimaa_demod_wide_flight,exceptions,6
saimaa_demod_wide_flight,flight_changed_cells_pct,0.0543512
saimaa_demod_wide_flight,hold_slack_ns,0.004521
saimaa_demod_wide_flight,max_delays_ns,11.111
saimaa_demod_wide_flight,period_ns,1.111
saimaa_demod_wide_flight,power_mw,36.3447
saimaa_demod_wide_flight,setup_slack_ns,0.037722
saimaa_demod_wide_flight,synth_cells,36718
saimaa_demod_wide_flight,timed_endpoints,40592
saimaa_demod_wide_flight,wire_length_um,271256
