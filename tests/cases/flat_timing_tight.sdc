# Functional constraints with too much uncertainty

source constraints/highland_func.sdc

# Reserve more than the period for setup uncertainty, so that every core path fails
set_clock_uncertainty -setup 1500 [get_clocks clk]
