# dpd_top functional mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# compute clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# mode
# Hold scan_en low: the scan muxes pass the functional data and the clock
# gates open on their functional enable alone.
set_case_analysis 0 [get_ports scan_en]

# clock-path transition
# The trees are built to 75 ps at SS, which keeps the registers' clock pins
# under the 60 ps that sign-off allows at TT (Specification, Clock trees).
set_max_transition 75 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories with a typical view only
# The fakeram Liberty files have one typical corner, so their delays take
# 10% each way at every corner.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets
# Budgets count from the mean clock arrival at the registers. Before the
# clock tree is built at_mean_arrival gives the clock alone.
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# sample inputs from crest-factor reduction
set_input_delay {*}$compute -max 425 [get_ports in_*]
set_input_delay {*}$compute -min 0 [get_ports in_*]

# predistorted outputs to the transmit framer
set_output_delay {*}$compute -max 375 [get_ports out_*]
set_output_delay {*}$compute -min 0 [get_ports out_*]

# compute reset and the scan ports of chains 0 to 3, at the sample budgets
set compute_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set compute_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$compute -max 425 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 375 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chain 4, on the ring clock, at the sample budgets
set_input_delay {*}$ring -max 425 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 375 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# clock crossings
# clk and ring_clk are asynchronous. Each crossing is a toggle through a
# two-flop synchronizer, or data held stable while that toggle crosses. The
# data's wire and logic delay is bounded by one compute period, so the data
# settles before the synchronized toggle can sample it. Hold between two
# unrelated edges means nothing, so it is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
