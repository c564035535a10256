# Layout mode: the functional clocks with scan_en and scan_mode left free.
# Placement, the clock tree and repair read this file. With the scan enable free, the shift paths from
# each scan output to the next scan input are timed too, so hold repair covers them at the fast corner.
# Sign-off still times func and shift apart, each with its own case analysis.

source constraints/mvr_period.sdc
set apb_period 5000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set scan_in_budget 400
set scan_out_budget 400

source constraints/mvr_common.sdc
