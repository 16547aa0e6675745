# Tile detailed route and fill

source flow/common/stage.tcl
source flow/tile/config.tcl
source flow/tile/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

tile_read_built $::env(STAGE_IN)

# route
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
set markers [tile_count_markers $out/route_drc.rpt]
puts "drt: the router leaves $markers violations"
if {$markers} { stage_fail "detailed route leaves $markers violations" }

# fill every row, keeping the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_check_supplies

# check the routed and filled layout with the router's own rules
file delete $out/drc.rpt
pnr_check_routes $out/drc.rpt
set markers [tile_count_markers $out/drc.rpt]
puts "drt: the check finds $markers violations after fill"

# write, then extract and report
stage_write $out drt
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
tile_extract $out/drt.spef
tile_report $out
set figures [open $out/figures.txt a]
puts $figures "drc $markers"
close $figures
tile_carry_figures [file dirname $::env(STAGE_IN)] overflow $out
if {$markers} { stage_fail "the routed tile has $markers violations" }
