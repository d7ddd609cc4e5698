name,figure,value
whitchurch_fdc,bench_output_latency_cycles,7
whitchurch_fdc,bench_throughput_msps,133.333
whitchurch_fdc,cell_area_um2,1.49574e+06
whitchurch_fdc,core_area_um2,3.99386e+06
whitchurch_fdc,die_area_um2,4.24454e+06
whitchurch_fdc,excepted_endpoints,4184
whitchurch_fdc,exceptions,15
whitchurch_fdc,hold_slack_ns,0.033815
whitchurch_fdc,max_delays_ns,7.25
whitchurch_fdc,period_ns,7.5
whitchurch_fdc,power_mw,141.281
whitchurch_fdc,setup_slack_ns,0.188732
whitchurch_fdc,synth_cells,84125
whitchurch_fdc,timed_endpoints,37168
whitchurch_fdc,wire_length_um,4.96093e+06
