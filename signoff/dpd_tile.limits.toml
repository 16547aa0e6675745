# Moretonbay-DPD MAC tile: limits from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 26,000 cells of one tile
cells = 52000

# compute clock in each mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# the tile's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power and drop over the workload's full-rate stream, not its configuration
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# outline at RTL freeze: near square at 54% utilization (94.554 x 89.100 um)
[[goal]]
figure = "die_area_um2"
max = 8500
