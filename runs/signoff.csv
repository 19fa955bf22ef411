name,figure,value
mdet,bench_latency_cycles,19
mdet,bench_num_cmul,4
mdet,bench_vector_interval_cycles,4
mdet,cell_area_um2,16045.8
mdet,core_area_um2,37829.9
mdet,die_area_um2,39575.3
mdet,excepted_endpoints,354
mdet,exceptions,15
mdet,hold_slack_ns,0.008002
mdet,max_delays_ns,4.8889
mdet,period_ns,0.8889
mdet,power_mw,43.8372
mdet,setup_slack_ns,0.004948
mdet,synth_cells,104331
mdet,throughput_product,16
mdet,timed_endpoints,59656
mdet,wire_length_um,543230
