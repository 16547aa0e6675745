# Top detailed route

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

top_read_built $::env(STAGE_IN)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# route on the tracks
# Signals stay on M2 to M7 and reach pins on M1. M8 and M9 carry the mesh
# alone.
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $drt_time_limit -output_drc $out/route_drc.rpt -verbose 1

# check the wires
detailed_route -check_only -output_drc $out/drc.rpt
lassign [top_count_markers $out/drc.rpt] violations notch_markers
set faults [check_wiring]
puts "drt: $violations rule violations, $notch_markers more between notch pins and the notch, $faults wiring faults"

# report timing in functional mode on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
stage_check_constraints
stage_report $out $target_setup_slack
set figures [open $out/figures.txt a]
puts $figures "drc $violations"
close $figures

stage_write $out drt
