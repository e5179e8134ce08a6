name,figure,value
dlt,bench_cycles,52323
dlt,bench_eviction_latency_cycles,7
dlt,bench_peak_events_per_kcycle,2000
dlt,bench_sustained_events_per_kcycle,1774
dlt,cell_area_um2,6505.73
dlt,core_area_um2,44957.4
dlt,die_area_um2,47765.5
dlt,excepted_endpoints,1132
dlt,exceptions,22
dlt,hold_slack_ns,0.010386
dlt,max_delays_ns,1
dlt,period_ns,1
dlt,power_mw,80.2596
dlt,setup_slack_ns,0.044042
dlt,synth_cells,37483
dlt,timed_endpoints,38312
dlt,wire_length_um,425072
dlt_eco,bench_cycles,52323
dlt_eco,bench_eviction_latency_cycles,7
dlt_eco,bench_peak_events_per_kcycle,2000
dlt_eco,bench_sustained_events_per_kcycle,1774
dlt_eco,cell_area_um2,6505.73
dlt_eco,core_area_um2,44957.4
dlt_eco,die_area_um2,47765.5
dlt_eco,eco_cells_changed,0
dlt_eco,eco_cells_changed_pct,0
dlt_eco,excepted_endpoints,1132
dlt_eco,exceptions,22
dlt_eco,hold_slack_ns,0.010386
dlt_eco,max_delays_ns,1
dlt_eco,period_ns,1
dlt_eco,power_mw,80.2596
dlt_eco,setup_slack_ns,0.044042
dlt_eco,synth_cells,37483
dlt_eco,timed_endpoints,38312
dlt_eco,wire_length_um,425767
dlt_metal,bench_cycles,52323
dlt_metal,bench_eviction_latency_cycles,7
dlt_metal,bench_peak_events_per_kcycle,2000
dlt_metal,bench_sustained_events_per_kcycle,1774
dlt_metal,cell_area_um2,6505.73
dlt_metal,core_area_um2,44957.4
dlt_metal,die_area_um2,47765.5
dlt_metal,excepted_endpoints,1132
dlt_metal,exceptions,22
dlt_metal,hold_slack_ns,0.006897
dlt_metal,max_delays_ns,1
dlt_metal,metal_cells_changed,0
dlt_metal,period_ns,1
dlt_metal,power_mw,80.2616
dlt_metal,setup_slack_ns,0.036072
dlt_metal,synth_cells,37994
dlt_metal,timed_endpoints,38320
dlt_metal,wire_length_um,426087
