# Moretonbay-DPD top level: limits from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

# clocks in each mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.250]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

# sample inputs from crest-factor reduction
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# predistorted outputs to the transmit framer
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# other ports in functional mode, held to the sample budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the drop analysis; power and drop are taken over
# the workload's full-rate stream, not over its configuration
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.0, fakeram7_2048x39 = 4.0 }
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# sustained rate of one antenna at the full input rate
[[goal]]
figure = "bench_throughput_msps"
min = 132.8

# input-to-output latency, the largest over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 96

# outline at RTL freeze: bounding box of the L, 1.3:1 (463.104 x 356.400 um)
[[goal]]
figure = "die_area_um2"
max = 165100
