name,figure,value
gtu,bench_events_per_lane_cycle,1
gtu,bench_release_latency_cycles,16
gtu,cell_area_um2,15115.6
gtu,core_area_um2,35006
gtu,die_area_um2,35869.1
gtu,excepted_endpoints,38040
gtu,exceptions,18
gtu,hold_slack_ns,0.007333
gtu,max_delays_ns,13
gtu,period_ns,1
gtu,power_mw,64.1622
gtu,setup_slack_ns,0.033708
gtu,synth_cells,84563
gtu,timed_endpoints,76556
gtu,wire_length_um,1.08607e+06
