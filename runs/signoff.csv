name,figure,value
tl_tile,bench_credit_to_uplink_edges,7
tl_tile,bench_cycles,4276
tl_tile,bench_link_fill_idle_cycles_any_size,0
tl_tile,bench_link_fill_idle_cycles_largest,0
tl_tile,bench_link_idle_cycles_any_size,0
tl_tile,bench_link_idle_cycles_largest,0
tl_tile,bench_saturated_end_ns,3368
tl_tile,bench_saturated_start_ns,868
tl_tile,bench_tx_session_start_max,27
tl_tile,bench_tx_session_start_min,26
tl_tile,bench_uplink_beats_per_kcycle,1000
tl_tile,bench_uplink_input_beats_per_kcycle,1000
tl_tile,bench_uplink_to_link_busy_permille,1000
tl_tile,bench_uplink_to_link_halves_per_kcycle,949
tl_tile,bench_uplink_to_link_tlps_per_kcycle,416
tl_tile,cell_area_um2,40789.4
tl_tile,core_area_um2,126461
tl_tile,die_area_um2,129596
tl_tile,excepted_endpoints,6236
tl_tile,exceptions,14
tl_tile,hold_slack_ns,0.008195
tl_tile,max_delays_ns,1
tl_tile,period_ns,1.25
tl_tile,power_mw,200.439
tl_tile,setup_slack_ns,0.045198
tl_tile,synth_cells,168125
tl_tile,timed_endpoints,306156
tl_tile,wire_length_um,2.42547e+06
