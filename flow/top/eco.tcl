# Top ECO on the routed database

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

top_read_built $::env(STAGE_IN)
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# hold the input ports to the flat reference
# The flow times the top on the tiles' views, so its port budgets count
# from a register of the top's own tree. Flat timing and the hand-off
# constraints count them from the mean over every register, the tiles'
# included, whose early arrival at FF lies eco_port_hold_extra earlier.
# Each input gets a second minimum delay that much earlier in this stage,
# so that repair meets its hold on both references.
foreach {clock patterns} $eco_port_hold_ports {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min [expr {-$eco_port_hold_extra}] -add_delay [get_ports $patterns]
}
puts "eco: input ports held to $eco_port_hold_extra ps more hold"

# read the wires
# The routes are extracted here, so that the stage depends on nothing that
# an earlier sign-off run left behind.
proc read_wires {} {
  extract_parasitics -for_timing
  puts "eco: parasitics extracted from the routes"
}

# count the misses of setup, hold, slew, load and port buffers
# Hold is counted with the scan enable free, as repaired, so that the
# shift paths count too.
proc count_misses {} {
  set setup [worst_slack -max]
  top_free_scan_enable
  set hold [worst_slack -min]
  set_case_analysis 0 [get_ports $::scan_enable_port]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set limits [regexp -all {VIOLATED} $text]
  set bare [llength [top_bare_inputs]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or load misses, %d bare input ports" $setup $hold $limits $bare]
  return [expr {($setup < $::eco_setup_margin) + ($hold < $::eco_hold_margin) + $limits + $bare}]
}
read_wires
set misses [count_misses]

# pass a clean database on unchanged
if {!$misses} {
  puts "eco: nothing to repair"
  stage_report $out $target_setup_slack
  stage_write $out eco
  exit 0
}

# repair on the routed database
# Fillers make way, the repairs place their cells, and only the nets that
# they touched are routed again.
remove_fillers
global_route -start_incremental
top_repair_clock_slew $eco_clock_slew_aim $eco_clock_slew_aim $eco_clock_slew_rounds {extract_parasitics -for_timing}
set split [top_split_clock_wires $eco_clock_split_aim $eco_clock_split_aim]
puts "eco: $split clock buffers added to split wires"

# route the split clock nets before the repairs
# Read with estimates on the split nets and extraction elsewhere, the gated
# capture registers' tree showed hold misses of up to 83 ps at FF that the
# routes do not have, and repair put in some 1,400 needless hold buffers.
lassign [split $routing_layers -] bottom_layer top_layer
if {$split} {
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $drt_time_limit -output_drc $out/split_drc.rpt -verbose 1
  extract_parasitics -for_timing
  count_misses
  global_route -start_incremental
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
top_free_scan_enable
top_repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_case_analysis 0 [get_ports $scan_enable_port]
top_buffer_bare_inputs
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $drt_time_limit -output_drc $out/route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_check_supplies

# check the result, and route the nets of any violation again
detailed_route -check_only -output_drc $out/drc.rpt
lassign [top_count_markers $out/drc.rpt] violations notch_markers
# Each round frees the nets within a wider reach of the markers, since
# freeing the two nets of a short alone left it in place.
for {set round 1} {$violations && $round <= 3} {incr round} {
  top_reroute_markers $out/drc.rpt $bottom_layer $top_layer $out reroute_$round [expr {2.0 ** $round}]
  lassign [top_count_markers $out/drc.rpt] violations notch_markers
}
if {$violations} { error "eco: $violations rule violations left after rerouting" }
puts "eco: $violations rule violations, $notch_markers more between notch pins and the notch, [check_wiring] wiring faults"
extract_parasitics -for_timing
count_misses
stage_check_constraints
stage_report $out $target_setup_slack
set figures [open $out/figures.txt a]
puts $figures "drc $violations"
close $figures

stage_write $out eco
