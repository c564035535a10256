name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11658.7
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16952
mvr,exceptions,8
mvr,hold_slack_ns,0.005014
mvr,max_delays_ns,0.889
mvr,period_ns,0.889
mvr,power_mw,109.797
mvr,setup_slack_ns,0.054928
mvr,synth_cells,46470
mvr,timed_endpoints,77470
mvr,wire_length_um,667827
