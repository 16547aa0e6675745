# Tile functional constraints that shorten the accumulate stage by 200 ps

# The accumulators' paths get 741 ps, 200 ps less than the clock period, as if
# that stage were 200 ps slower, so the stage balance check must fail on it.
source constraints/dpd_tile.func.sdc
set_max_delay 741 -to [get_cells *u_lane.acc_q*]
