name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11572.6
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16952
mvr,exceptions,8
mvr,hold_slack_ns,0.005008
mvr,max_delays_ns,0.889
mvr,period_ns,0.889
mvr,power_mw,109.275
mvr,setup_slack_ns,0.050545
mvr,synth_cells,46262
mvr,timed_endpoints,77512
mvr,wire_length_um,678935
