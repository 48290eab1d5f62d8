name,figure,value
radome_ical,bench_latency_cycles,5
radome_ical,bench_throughput_msps,1280
radome_ical,cell_area_um2,1.92555e+06
radome_ical,core_area_um2,3.58467e+06
radome_ical,die_area_um2,3.66192e+06
radome_ical,excepted_endpoints,26682
radome_ical,exceptions,8
radome_ical,hold_slack_ns,0.139301
radome_ical,max_delays_ns,16.25
radome_ical,period_ns,6.25
radome_ical,placed_cells_without_spares,115263
radome_ical,power_mw,135.286
radome_ical,setup_slack_ns,0.122337
radome_ical,synth_cells,93665
radome_ical,timed_endpoints,83694
radome_ical,wire_length_um,7.49052e+06
radome_ical-eco,bench_latency_cycles,5
radome_ical-eco,bench_throughput_msps,1280
radome_ical-eco,cell_area_um2,1.92047e+06
radome_ical-eco,core_area_um2,3.58467e+06
radome_ical-eco,die_area_um2,3.66192e+06
radome_ical-eco,excepted_endpoints,26798
radome_ical-eco,exceptions,8
radome_ical-eco,hold_slack_ns,0.143218
radome_ical-eco,max_delays_ns,16.25
radome_ical-eco,period_ns,6.25
radome_ical-eco,power_mw,134.397
radome_ical-eco,setup_slack_ns,0.199408
radome_ical-eco,synth_cells,94645
radome_ical-eco,timed_endpoints,83815
radome_ical-eco,wire_length_um,7.3289e+06
