# Tile global route

source flow/common/stage.tcl
source flow/tile/config.tcl
source flow/tile/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

tile_read_built $::env(STAGE_IN)

# route
set_routing_layers -signal $routing_layers -clock $grt_clock_layers
set_global_routing_layer_adjustment $routing_layers $grt_layer_adjustment
set overflow [tile_global_route $out]

# repair on routed wires where timing needs it
# Routed wires take some of the hold margin that the tree stage left, so
# hold is padded again up to the same margin. Only nets whose cells change
# are routed again.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports $scan_enable_port]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
unset_case_analysis [get_ports $scan_enable_port]
set hold_free [worst_slack -min]
puts [format "grt: on routed wires setup %.1f ps, hold %.1f ps in functional mode, %.1f ps with scan free" \
  $setup $hold $hold_free]
if {$setup < $repair_setup_margin || $hold_free < $repair_hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_timing -hold -hold_margin $repair_hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  global_connect

  # route again in full for the final guides and their overflow
  set overflow [tile_global_route $out]
  estimate_parasitics -global_routing
}
if {$overflow > 0} { stage_fail "global route leaves an overflow of $overflow" }

# report and write
tile_report $out
set figures [open $out/figures.txt a]
puts $figures "overflow $overflow"
close $figures
stage_write $out grt
