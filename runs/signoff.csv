name,figure,value
fec_port,bench_gbps,400
fec_port,cell_area_um2,8701.26
fec_port,core_area_um2,16450.9
fec_port,die_area_um2,17636
fec_port,excepted_endpoints,73
fec_port,exceptions,14
fec_port,hold_slack_ns,0.005264
fec_port,max_delays_ns,2.44706
fec_port,period_ns,0.941176
fec_port,power_mw,42.9809
fec_port,setup_slack_ns,0.009653
fec_port,synth_cells,59926
fec_port,timed_endpoints,22911
fec_port,wire_length_um,427273
fec_top,bench_gbps,400
fec_top,cell_area_um2,3630.7
fec_top,core_area_um2,187233
fec_top,die_area_um2,191829
fec_top,excepted_endpoints,236
fec_top,exceptions,18
fec_top,hold_slack_ns,0.002584
fec_top,max_delays_ns,12.4471
fec_top,period_ns,0.941176
fec_top,power_mw,411.345
fec_top,setup_slack_ns,0.067074
fec_top,synth_cells,18305
fec_top,timed_endpoints,18690
fec_top,wire_length_um,223728
