name,figure,value
whitchurch_fdc,bench_output_latency_cycles,7
whitchurch_fdc,bench_throughput_msps,133.333
whitchurch_fdc,cell_area_um2,1.42896e+06
whitchurch_fdc,core_area_um2,4.00707e+06
whitchurch_fdc,die_area_um2,4.25813e+06
whitchurch_fdc,excepted_endpoints,4184
whitchurch_fdc,exceptions,15
whitchurch_fdc,hold_slack_ns,0.03114
whitchurch_fdc,max_delays_ns,7.25
whitchurch_fdc,period_ns,7.5
whitchurch_fdc,power_mw,113.514
whitchurch_fdc,setup_slack_ns,0.321804
whitchurch_fdc,synth_cells,84294
whitchurch_fdc,timed_endpoints,37496
whitchurch_fdc,wire_length_um,4.91238e+06
whitchurch_fdc_eco,bench_output_latency_cycles,7
whitchurch_fdc_eco,bench_throughput_msps,137.931
whitchurch_fdc_eco,cell_area_um2,1.42897e+06
whitchurch_fdc_eco,core_area_um2,4.00707e+06
whitchurch_fdc_eco,die_area_um2,4.25813e+06
whitchurch_fdc_eco,excepted_endpoints,4184
whitchurch_fdc_eco,exceptions,15
whitchurch_fdc_eco,hold_slack_ns,0.031162
whitchurch_fdc_eco,max_delays_ns,7.25
whitchurch_fdc_eco,period_ns,7.25
whitchurch_fdc_eco,power_mw,117.396
whitchurch_fdc_eco,setup_slack_ns,0.185715
whitchurch_fdc_eco,synth_cells,84294
whitchurch_fdc_eco,timed_endpoints,37496
whitchurch_fdc_eco,wire_length_um,4.91238e+06
whitchurch_fdc_eco_round1,bench_output_latency_cycles,7
whitchurch_fdc_eco_round1,bench_throughput_msps,137.931
whitchurch_fdc_eco_round1,cell_area_um2,1.42897e+06
whitchurch_fdc_eco_round1,core_area_um2,4.00707e+06
whitchurch_fdc_eco_round1,die_area_um2,4.25813e+06
whitchurch_fdc_eco_round1,excepted_endpoints,4184
whitchurch_fdc_eco_round1,exceptions,15
whitchurch_fdc_eco_round1,hold_slack_ns,0.031162
whitchurch_fdc_eco_round1,max_delays_ns,7.25
whitchurch_fdc_eco_round1,period_ns,7.25
whitchurch_fdc_eco_round1,power_mw,117.396
whitchurch_fdc_eco_round1,setup_slack_ns,0.185715
whitchurch_fdc_eco_round1,synth_cells,84294
whitchurch_fdc_eco_round1,timed_endpoints,37496
whitchurch_fdc_eco_round1,wire_length_um,4.91238e+06
