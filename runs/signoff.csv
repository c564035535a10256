name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11793
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16860
mvr,exceptions,8
mvr,hold_slack_ns,0.008465
mvr,max_delays_ns,0.889
mvr,period_ns,0.889
mvr,power_mw,110.611
mvr,setup_slack_ns,0.047629
mvr,synth_cells,46898
mvr,timed_endpoints,77588
mvr,wire_length_um,667208
