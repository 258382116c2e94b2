name,figure,value
dbf,bench_latency_cycles,3592
dbf,bench_output_pixels_per_cycle,1.9846
dbf,cell_area_um2,13772
dbf,core_area_um2,49032.7
dbf,die_area_um2,51005.6
dbf,excepted_endpoints,512
dbf,exceptions,12
dbf,hold_slack_ns,0.007541
dbf,max_delays_ns,1
dbf,period_ns,1
dbf,power_mw,77.5013
dbf,setup_slack_ns,0.025118
dbf,synth_cells,99084
dbf,timed_endpoints,56866
dbf,wire_length_um,791812
