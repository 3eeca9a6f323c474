name,figure,value
fec_port,bench_gbps,400
fec_port,cell_area_um2,8699.05
fec_port,core_area_um2,16490.1
fec_port,die_area_um2,17736.7
fec_port,excepted_endpoints,73
fec_port,exceptions,14
fec_port,hold_slack_ns,0.00505
fec_port,max_delays_ns,2.44706
fec_port,period_ns,0.941176
fec_port,power_mw,37.7954
fec_port,setup_slack_ns,0.034163
fec_port,synth_cells,60499
fec_port,timed_endpoints,22783
fec_port,wire_length_um,388516
fec_top,bench_gbps,400
fec_top,cell_area_um2,3275.48
fec_top,core_area_um2,185451
fec_top,die_area_um2,189754
fec_top,excepted_endpoints,228
fec_top,exceptions,19
fec_top,hold_slack_ns,0.007114
fec_top,max_delays_ns,12.4471
fec_top,period_ns,0.941176
fec_top,power_mw,357.469
fec_top,setup_slack_ns,0.138821
fec_top,synth_cells,18307
fec_top,timed_endpoints,18690
fec_top,wire_length_um,206338
