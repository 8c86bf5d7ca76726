name,figure,value
ibuf_port,bench_cycles,9806
ibuf_port,bench_segment_fill_pct,99.94
ibuf_port,cell_area_um2,3867.58
ibuf_port,core_area_um2,6247.24
ibuf_port,die_area_um2,6429.78
ibuf_port,excepted_endpoints,336
ibuf_port,exceptions,12
ibuf_port,hold_slack_ns,0.007828
ibuf_port,max_delays_ns,1
ibuf_port,period_ns,1
ibuf_port,power_mw,3.15596
ibuf_port,setup_slack_ns,0.014218
ibuf_port,synth_cells,22295
ibuf_port,timed_endpoints,25026
ibuf_port,wire_length_um,157993
