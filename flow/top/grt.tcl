# Top global route

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

top_read_built $::env(STAGE_IN)

# estimate wires as extraction will read them, as at the clock tree
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# route on the grid
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $route_layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose

# repair what the routes show
# Setup is repaired at SS and hold at FF on the global routes' wire
# estimates, and the routes of the changed nets follow.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin
top_free_scan_enable
top_repair_hold -hold_margin $grt_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
top_buffer_bare_inputs
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt

# report timing in functional mode
estimate_parasitics -global_routing
stage_check_constraints
stage_report $out $target_setup_slack
top_write_report $out/skew.txt {report_clock_skew -digits 1}
top_write_report $out/latency.txt {report_clock_latency -digits 1}

stage_write $out grt
write_guides $out/grt.guide
