name,figure,value
ect,bench_decoders,2
ect,bench_read_gbps,70.407
ect,bench_read_latency_cycles,5
ect,bench_write_gbps,70.407
ect,cell_area_um2,12305
ect,core_area_um2,24845
ect,die_area_um2,25761.1
ect,excepted_endpoints,646
ect,exceptions,10
ect,hold_slack_ns,0.000751
ect,max_delays_ns,0.909
ect,period_ns,0.909
ect,power_mw,127.141
ect,read_gbps_per_decoder,35.2035
ect,setup_slack_ns,0.010011
ect,synth_cells,61985
ect,timed_endpoints,57768
ect,wire_length_um,785788
