name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11105.9
mvr,cell_power_mw,22.6474
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16864
mvr,exceptions,8
mvr,hold_slack_ns,0.00524
mvr,max_delays_ns,0.8
mvr,period_ns,0.8
mvr,power_mw,111.081
mvr,setup_slack_ns,0.032716
mvr,synth_cells,45061
mvr,timed_endpoints,75416
mvr,wire_length_um,636707
