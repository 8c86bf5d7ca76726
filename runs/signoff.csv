name,figure,value
ibuf_port,bench_cycles,9806
ibuf_port,bench_segment_fill_pct,99.94
ibuf_port,cell_area_um2,3971.17
ibuf_port,core_area_um2,6429.63
ibuf_port,die_area_um2,6614.8
ibuf_port,excepted_endpoints,350
ibuf_port,exceptions,13
ibuf_port,hold_slack_ns,0.008047
ibuf_port,max_delays_ns,1
ibuf_port,period_ns,1
ibuf_port,power_mw,3.29017
ibuf_port,setup_slack_ns,0.010642
ibuf_port,synth_cells,23066
ibuf_port,timed_endpoints,25568
ibuf_port,wire_length_um,161470
ibuf_top,bench_cycles,9806
ibuf_top,bench_segment_fill_pct,99.94
ibuf_top,cell_area_um2,6232.18
ibuf_top,core_area_um2,128647
ibuf_top,die_area_um2,130422
ibuf_top,excepted_endpoints,6452
ibuf_top,exceptions,29
ibuf_top,hold_slack_ns,0.007049
ibuf_top,max_delays_ns,11
ibuf_top,period_ns,1
ibuf_top,power_mw,144.971
ibuf_top,setup_slack_ns,0.00813
ibuf_top,synth_cells,29795
ibuf_top,timed_endpoints,36458
ibuf_top,wire_length_um,1.29491e+06
