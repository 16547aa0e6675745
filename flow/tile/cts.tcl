# Tile clock tree

source flow/common/stage.tcl
source flow/tile/config.tcl
source flow/tile/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

tile_read_corners
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
tile_set_wires
set_dont_use $kit_dont_use
unset_case_analysis [get_ports $scan_enable_port]

# remove logic that drives nothing
# The scan stitching leaves the tie cell and buffers that held the scan
# outputs low in the RTL. Their nets keep the ports' names, which makes a
# written netlist drive each scan output twice.
puts "cts: removed [tile_remove_dead_cells] cells that drive nothing"

# build the tree through the lane and window clock gates
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_slew $cts_max_slew \
  {*}[pnr_clock_tree_options $cts_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# read the constraints again behind the tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
stage_read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]

# repair setup, then hold, at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# recover leakage down to the setup floor
unset_dont_use $kit_slow_vt_cells
set_dont_use $recover_keep_cells
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_floor -skip_pin_swap
set_dont_use $kit_slow_vt_cells
puts "cts: [tile_count_masters [list $kit_slow_vt_cells]] RVT cells after leakage recovery"

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
stage_check_supplies

# report and write
estimate_parasitics -placement
tile_report $out
stage_write $out cts
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
