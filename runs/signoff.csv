name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11764.3
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16864
mvr,exceptions,8
mvr,hold_slack_ns,0.008774
mvr,max_delays_ns,0.8
mvr,period_ns,0.8
mvr,power_mw,116.2
mvr,setup_slack_ns,0.01924
mvr,synth_cells,46348
mvr,timed_endpoints,77596
mvr,wire_length_um,681245
