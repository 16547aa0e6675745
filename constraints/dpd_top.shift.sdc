# dpd_top scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# compute clock at the 100 MHz shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock at the 100 MHz shift rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# mode
# Hold scan_en high: every scan flop takes its scan input and every clock
# gate is held open.
set_case_analysis 1 [get_ports scan_en]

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
# Every port has 3.0 ns in shift, counted from the mean clock arrival at
# the registers of its clock.
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# compute ports and scan chains 0 to 3
set compute_inputs [get_ports {in_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set compute_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$compute -max 3000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 3000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# register ring ports and scan chain 4
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[4]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock crossings
# The clocks stay asynchronous in shift. Chains never mix clocks, so the
# crossings carry functional data only, toggles through two-flop
# synchronizers or data held stable while a toggle crosses. Their wire and
# logic delay is bounded by one shift period, and hold between unrelated
# edges is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
