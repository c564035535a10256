# Scan shift mode: both clock ports at the shift rate, every flop in a chain.

# The functional core period still bounds the crossings (mvr_common.sdc).
source constraints/mvr_period.sdc
set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

# shift held on
# The tester holds scan_en and scan_mode high through the whole shift, and scan_mode keeps the internal
# resets released.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set scan_in_budget 2000
set scan_out_budget 2000

source constraints/mvr_common.sdc
