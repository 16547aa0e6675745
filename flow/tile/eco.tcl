# Tile timing ECO on the routed database

source flow/common/stage.tcl
source flow/tile/config.tcl
source flow/tile/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out
set routed $::env(STAGE_IN)
set routed_dir [file dirname $routed]
set routed_name [file rootname [file tail $routed]]

tile_read_built $routed

# read the parasitics of the routed tile
# The routed stage's extraction is read, from another session, because an
# extraction in this one would drop the router's patches from the database
# that is written.
read_spef $routed_dir/$routed_name.spef
set source "the routed stage"
report_parasitic_annotation
puts "eco: parasitics from $source"

# find what is violated
# Setup is judged in functional mode at the slow corner, hold with the scan
# enable free at both corners, and the slew, load and fan-out limits at both.
set_case_analysis 0 [get_ports $scan_enable_port]
set setup [worst_slack -max -corner slow]
unset_case_analysis [get_ports $scan_enable_port]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

# leave the database as it is when every margin is met
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limits == 0} {
  puts "eco: nothing to repair, the routed database is kept"
  foreach suffix {odb def spef} { file copy -force $routed_dir/$routed_name.$suffix $out/eco.$suffix }
  foreach name [list $design_top.v figures.txt] { file copy -force $routed_dir/$name $out/$name }
  set figures [open $out/figures.txt a]
  puts $figures "eco_changes 0"
  close $figures
  exit 0
}

# note where each cell stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# Fillers leave the rows first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# free the wires of every net on a cell that is new, resized or moved
set touched {}
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changes cells changed, [dict size $touched] nets to route again"

# route the changes
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
set markers [tile_count_markers $out/route_drc.rpt]
if {$markers} { stage_fail "the ECO route leaves $markers violations" }

# fill again and check
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_check_supplies
file delete $out/drc.rpt
pnr_check_routes $out/drc.rpt
set markers [tile_count_markers $out/drc.rpt]
if {$markers} { stage_fail "the check finds $markers violations after the ECO" }

# write, then extract and report
stage_write $out eco
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
tile_extract $out/eco.spef
tile_report $out
set figures [open $out/figures.txt a]
puts $figures "drc $markers"
puts $figures "eco_changes $changes"
close $figures
tile_carry_figures $routed_dir overflow $out
