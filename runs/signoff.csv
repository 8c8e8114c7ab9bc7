name,figure,value
track_extrapolator,bench_cycles_per_crossing,25
track_extrapolator,bench_latency_cycles,66
track_extrapolator,bench_traffic_end_ns,62234
track_extrapolator,bench_traffic_start_ns,58181
track_extrapolator,cell_area_um2,12728.9
track_extrapolator,core_area_um2,32481.9
track_extrapolator,die_area_um2,34721.4
track_extrapolator,excepted_endpoints,380
track_extrapolator,exceptions,20
track_extrapolator,hold_slack_ns,-0.00316
track_extrapolator,max_delays_ns,1
track_extrapolator,period_ns,1
track_extrapolator,power_mw,57.2806
track_extrapolator,setup_slack_ns,0.01228
track_extrapolator,synth_cells,87693
track_extrapolator,timed_endpoints,51678
track_extrapolator,wire_length_um,530730
