# Scan shift mode: both clock ports at the shift rate, every flop in a chain.

set core_period 10000
set apb_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# shift held on
# The tester holds scan_en and scan_mode high through the whole shift, and scan_mode keeps the internal
# resets released.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set scan_in_budget 2000
set scan_out_budget 2000

source constraints/mvr_common.sdc
