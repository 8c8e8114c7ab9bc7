name,figure,value
track_extrapolator,bench_cycles_per_crossing,25
track_extrapolator,bench_latency_cycles,66
track_extrapolator,bench_traffic_end_ns,62234
track_extrapolator,bench_traffic_start_ns,58181
track_extrapolator,cell_area_um2,12676
track_extrapolator,core_area_um2,32481.9
track_extrapolator,die_area_um2,34721.4
track_extrapolator,excepted_endpoints,380
track_extrapolator,exceptions,20
track_extrapolator,hold_slack_ns,0.003662
track_extrapolator,max_delays_ns,1
track_extrapolator,period_ns,1
track_extrapolator,power_mw,58.9791
track_extrapolator,setup_slack_ns,0.030489
track_extrapolator,synth_cells,85616
track_extrapolator,timed_endpoints,51862
track_extrapolator,wire_length_um,602502
track_extrapolator_revb,bench_cycles_per_crossing,25
track_extrapolator_revb,bench_latency_cycles,66
track_extrapolator_revb,bench_traffic_end_ns,62234
track_extrapolator_revb,bench_traffic_start_ns,58181
track_extrapolator_revb,cell_area_um2,12677.8
track_extrapolator_revb,core_area_um2,32481.9
track_extrapolator_revb,die_area_um2,34721.4
track_extrapolator_revb,excepted_endpoints,380
track_extrapolator_revb,exceptions,20
track_extrapolator_revb,hold_slack_ns,0.003662
track_extrapolator_revb,max_delays_ns,1
track_extrapolator_revb,period_ns,1
track_extrapolator_revb,power_mw,59.0095
track_extrapolator_revb,setup_slack_ns,0.030489
track_extrapolator_revb,synth_cells,85616
track_extrapolator_revb,timed_endpoints,51862
track_extrapolator_revb,wire_length_um,609606
