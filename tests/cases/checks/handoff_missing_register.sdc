# dpd_tile func constraints with a register the layout lacks

# Every budget counts from a register that an earlier layout had and the
# final one does not, so the readback must refuse the file.
create_clock -name clk -period 941.000 [get_ports {clk}]
set_clock_uncertainty -setup 28.000 clk
set_clock_uncertainty -hold 8.000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [all_inputs]
set_load -pin_load 4.000 [all_outputs]
set budget_inputs [get_ports {fd_* wt_* sq_* rst_n scan_en scan_in[*]}]
set budget_register [get_pins {u_staging.g_row[0].g_tap[3].stale_q[15]$_DFF_P_/CLK}]
set_input_delay 329.000 -clock [get_clocks {clk}] -max -reference_pin $budget_register $budget_inputs
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin $budget_register $budget_inputs
set_output_delay 329.000 -clock [get_clocks {clk}] -max -reference_pin $budget_register [all_outputs]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin $budget_register [all_outputs]
