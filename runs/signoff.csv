name,figure,value
pg_head,bench_lanes,8
pg_head,bench_mbist_miscompares,0
pg_head,bench_mirror_latency,8
pg_head,bench_states_per_cycle,8
pg_head,cell_area_um2,7563.94
pg_head,core_area_um2,27866.4
pg_head,die_area_um2,28695.4
pg_head,excepted_endpoints,0
pg_head,exceptions,4
pg_head,hold_slack_ns,0.006164
pg_head,period_ns,0.7407
pg_head,power_mw,37.3738
pg_head,setup_slack_ns,0.005053
pg_head,synth_cells,35847
pg_head,timed_endpoints,48474
pg_head,wire_length_um,512826
