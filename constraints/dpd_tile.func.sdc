# dpd_tile functional mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# compute clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Hold scan_en low: the scan muxes then pass the functional data and the
# clock gates open on their functional enable alone.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock-path transition
# The trees are built to 75 ps at SS, which keeps the registers' clock pins
# under the 60 ps that sign-off allows at TT (Specification, Clock trees).
set_max_transition 75 -clock_path [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every tile port faces a register of the top a short wire away. The top
# keeps 35% of the period (329 ps) on its side of each port: clock to output
# and the wire into an input, or the wire and setup behind an output. The
# tile keeps the other 612 ps. The minimum delays of 0 ps leave the hold
# margin to the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 329 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 329 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
