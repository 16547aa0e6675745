# Top fill

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)

# fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
stage_check_supplies

# check that no row has a gap left
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filled 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "fill: cells cover %.2f%% of the rows" [expr {100.0 * $filled / $row_area}]]
if {$filled < $row_area * 0.9999} { stage_fail "gaps are left in the rows" }

stage_write $out fill
