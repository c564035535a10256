# Functional mode: core and APB clocks at speed, scan logic idle.

source constraints/mvr_period.sdc
set apb_period 5000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# scan held off
# The tester holds scan_en and scan_mode low in this mode, so scan multiplexers and reset bypasses stay
# on their functional inputs.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Scan ports carry no data in this mode. They keep a budget so that the paths into the first and out of the
# last flop of each chain stay timed.
set scan_in_budget 400
set scan_out_budget 400

source constraints/mvr_common.sdc
