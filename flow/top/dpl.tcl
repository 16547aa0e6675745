# Top detailed placement

source flow/common/stage.tcl
source flow/top/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
stage_set_wires
set_dont_use $kit_dont_use

# free the scan enable, as in global placement
unset_case_analysis [get_ports $scan_enable_port]

# buffer the ports and repair slew, load and fan-out on placed wires
estimate_parasitics -placement
buffer_ports
repair_design

# repair setup on placed wires
# Pins are not swapped, so the logic of the synthesized netlist stays.
repair_timing -setup -skip_pin_swap

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
stage_check_supplies

# report timing in functional mode
# The case analysis on scan_en is restored for the figures, as sign-off
# times functional mode.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
stage_check_constraints
stage_report $out $target_setup_slack

stage_write $out dpl
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
