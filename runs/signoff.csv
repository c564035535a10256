name,figure,value
mvr,bench_cycles_per_block,8
mvr,cell_area_um2,11097.6
mvr,cell_power_mw,22.1813
mvr,core_area_um2,38370
mvr,die_area_um2,39576.1
mvr,excepted_endpoints,16864
mvr,exceptions,8
mvr,hold_slack_ns,0.004128
mvr,max_delays_ns,0.8
mvr,period_ns,0.8
mvr,power_mw,110.577
mvr,setup_slack_ns,0.025051
mvr,synth_cells,45632
mvr,timed_endpoints,75764
mvr,wire_length_um,646169
mvr_c,bench_cycles_per_block,8
mvr_c,cell_area_um2,11347.8
mvr_c,cell_power_mw,23.0451
mvr_c,core_area_um2,30450.2
mvr_c,die_area_um2,31525.6
mvr_c,die_width_less_twice_height_um,0
mvr_c,excepted_endpoints,16864
mvr_c,exceptions,8
mvr_c,hold_slack_ns,0.00724
mvr_c,max_delays_ns,0.8
mvr_c,period_ns,0.8
mvr_c,power_mw,111.502
mvr_c,setup_slack_ns,0.037633
mvr_c,synth_cells,45632
mvr_c,timed_endpoints,75764
mvr_c,wire_length_um,669644
mvr_c64,bench_cycles_per_block,8
mvr_c64,cell_area_um2,11488.5
mvr_c64,cell_power_mw,24.7442
mvr_c64,core_area_um2,30450.2
mvr_c64,die_area_um2,31525.6
mvr_c64,die_width_less_twice_height_um,0
mvr_c64,excepted_endpoints,16864
mvr_c64,exceptions,8
mvr_c64,hold_slack_ns,0.006859
mvr_c64,max_delays_ns,0.8
mvr_c64,period_ns,0.8
mvr_c64,power_mw,147.167
mvr_c64,setup_slack_ns,0.031406
mvr_c64,synth_cells,45387
mvr_c64,timed_endpoints,75924
mvr_c64,wire_length_um,706871
