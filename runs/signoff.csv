name,figure,value
radome_ical,bench_latency_cycles,5
radome_ical,bench_throughput_msps,1280
radome_ical,cell_area_um2,1.99562e+06
radome_ical,core_area_um2,3.55249e+06
radome_ical,die_area_um2,3.62939e+06
radome_ical,excepted_endpoints,26090
radome_ical,exceptions,8
radome_ical,hold_slack_ns,0.239062
radome_ical,max_delays_ns,16.25
radome_ical,period_ns,6.25
radome_ical,power_mw,72.6084
radome_ical,setup_slack_ns,-0.134303
radome_ical,synth_cells,93235
radome_ical,timed_endpoints,81617
radome_ical,wire_length_um,6.8076e+06
