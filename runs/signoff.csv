name,figure,value
tl_tile,bench_credit_to_uplink_edges,7
tl_tile,bench_cycles,4260
tl_tile,bench_saturated_end_ns,3368
tl_tile,bench_saturated_start_ns,868
tl_tile,bench_uplink_beats_per_kcycle,1000
tl_tile,bench_uplink_input_beats_per_kcycle,1000
tl_tile,bench_uplink_to_link_busy_permille,953
tl_tile,bench_uplink_to_link_halves_per_kcycle,908
tl_tile,bench_uplink_to_link_tlps_per_kcycle,401
tl_tile,cell_area_um2,39763.3
tl_tile,core_area_um2,126461
tl_tile,die_area_um2,129596
tl_tile,excepted_endpoints,5932
tl_tile,exceptions,14
tl_tile,hold_slack_ns,0.003817
tl_tile,max_delays_ns,1
tl_tile,period_ns,1.25
tl_tile,power_mw,195.941
tl_tile,setup_slack_ns,0.009055
tl_tile,synth_cells,163610
tl_tile,timed_endpoints,297730
tl_tile,wire_length_um,2.3706e+06
