# Top functional constraints with 450 ps of extra setup uncertainty

# The clock then leaves about 460 ps for every path, which no register path
# of the design meets, so flat timing must fail on it.
source constraints/dpd_top.func.sdc
set_clock_uncertainty -setup 478 [get_clocks clk]
