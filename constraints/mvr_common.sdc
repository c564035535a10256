# Shared by every mode. The mode file sets the clocks, case analysis and scan budgets first.

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and checks carry twice the margin. The
# pattern takes every level's macros (256x128 or 256x64 luma banks and the 256x32 field macros).
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# clock-path transition
# Sign-off holds register clock pins to 60 ps at the typical corner. The tree's buffers are 1.21 to 1.47
# times slower at the slow corner, so 60 ps there is about 73 ps here; we keep 3 ps of that for the gap
# between the tree builder's wire estimates and extraction.
set_max_transition 70 -clock_path [all_clocks]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, since the neighbours share our insertion cap.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# descriptor stream, north
set inputs [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core -max 355 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 355 [get_ports desc_tready]
set_output_delay {*}$core -min 0 [get_ports desc_tready]

# window stream, west
set inputs [get_ports pix_* -filter "direction == input"]
set_input_delay {*}$core -max 480 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 480 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

# refined vectors, east
set outputs [get_ports vec_* -filter "direction == output"]
set_input_delay {*}$core -max 400 [get_ports vec_tready]
set_input_delay {*}$core -min 0 [get_ports vec_tready]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# register access, south
set inputs [get_ports apb_* -filter "direction == input"]
set outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -max 2500 $inputs
set_input_delay {*}$apb -min 0 $inputs
set_output_delay {*}$apb -max 2500 $outputs
set_output_delay {*}$apb -min 0 $outputs

# scan chains, south; chain 15 holds the APB flops
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max $scan_in_budget $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$apb -max $scan_in_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max $scan_out_budget $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$apb -max $scan_out_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# The crossings keep one functional core period in every mode, shift included, since their wires do not
# change with the mode.
set crossing_bound $core_period

# asynchronous resets
# rst_n and presetn are asserted at any time and released through the reset synchronizers, so only the
# delay to their first flops is bounded and hold does not apply. Each port reaches exactly the clear pins
# of its synchronizer's two flops; the timer does not continue through their clear arcs, and every path
# from a synchronizer's output is timed from its clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# Between clk and pclk only synchronizers sample, and the APB address and data that they qualify are held
# stable behind them. The bound keeps those wires within a core period, and hold does not apply.
# From pclk these paths end at the handshake's qualified capture points in the core: the two register
# sets, the picture size, hop and control registers, the response register and the factor port's index
# register, each loaded only after the synchronized request, and at the first stages of the request and
# reset synchronizers. They start at the bridge's held request address and data, its request toggle, or
# the APB reset synchronizer. The factor table's shared read port takes only core flops, so the request
# address no longer reaches the scaler.
# From clk the paths end at 35 APB endpoints: the read data and error flops, loaded from the held
# response, and the first stages of the acknowledge and reset synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
