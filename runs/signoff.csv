name,figure,value
kasese_tsc,bench_bank_lookups_per_cycle,1
kasese_tsc,bench_fill_cycles_per_slice,16
kasese_tsc,bench_fill_latency_cycles,4
kasese_tsc,bench_idle_end_ns,7430.62
kasese_tsc,bench_idle_start_ns,6429.82
kasese_tsc,bench_load_end_ns,1998.78
kasese_tsc,bench_load_start_ns,290.749
kasese_tsc,cell_area_um2,14192.5
kasese_tsc,core_area_um2,29785.2
kasese_tsc,die_area_um2,31390.2
kasese_tsc,excepted_endpoints,274
kasese_tsc,exceptions,14
kasese_tsc,hold_slack_ns,0.007381
kasese_tsc,max_delays_ns,0.833
kasese_tsc,period_ns,0.833
kasese_tsc,power_mw,95.4911
kasese_tsc,setup_slack_ns,0.003645
kasese_tsc,synth_cells,62966
kasese_tsc,timed_endpoints,92246
kasese_tsc,wire_length_um,611271
