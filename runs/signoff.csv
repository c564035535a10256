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
mvr-eco,bench_cycles_per_block,8
mvr-eco,cell_area_um2,11793
mvr-eco,core_area_um2,38370
mvr-eco,die_area_um2,39576.1
mvr-eco,excepted_endpoints,16864
mvr-eco,exceptions,8
mvr-eco,hold_slack_ns,0.008465
mvr-eco,max_delays_ns,0.889
mvr-eco,period_ns,0.889
mvr-eco,power_mw,110.612
mvr-eco,setup_slack_ns,0.046803
mvr-eco,synth_cells,46697
mvr-eco,timed_endpoints,77596
mvr-eco,wire_length_um,667705
