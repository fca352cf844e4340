name,figure,value
miyakodori_pg,bench_lanes,8
miyakodori_pg,bench_mbist_miscompares,0
miyakodori_pg,bench_mirror_latency,8
miyakodori_pg,bench_states_per_cycle,8
miyakodori_pg,cell_area_um2,10164.2
miyakodori_pg,core_area_um2,279751
miyakodori_pg,die_area_um2,282384
miyakodori_pg,excepted_endpoints,454
miyakodori_pg,exceptions,14
miyakodori_pg,hold_slack_ns,0.005282
miyakodori_pg,lane_efficiency,1
miyakodori_pg,max_delays_ns,13.2407
miyakodori_pg,period_ns,0.7407
miyakodori_pg,power_mw,306.942
miyakodori_pg,setup_slack_ns,0
miyakodori_pg,synth_cells,48042
miyakodori_pg,timed_endpoints,60959
miyakodori_pg,wire_length_um,834779
pg_head,bench_lanes,8
pg_head,bench_mbist_miscompares,0
pg_head,bench_mirror_latency,8
pg_head,bench_states_per_cycle,8
pg_head,cell_area_um2,7574.79
pg_head,core_area_um2,27866.4
pg_head,die_area_um2,28695.4
pg_head,excepted_endpoints,0
pg_head,exceptions,4
pg_head,hold_slack_ns,0.006146
pg_head,period_ns,0.7407
pg_head,power_mw,37.2864
pg_head,setup_slack_ns,0.010487
pg_head,synth_cells,36640
pg_head,timed_endpoints,48626
pg_head,wire_length_um,512299
