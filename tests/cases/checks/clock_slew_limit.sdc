# Tile constraints with a clock-path slew limit of 1 ps

# No clock tree meets this limit, so the clock slew check must fail on it.
source constraints/dpd_tile.func.sdc
set_max_transition 1 -clock_path [all_clocks]
