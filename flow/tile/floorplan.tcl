# Tile floorplan

source flow/common/stage.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# read the synthesized netlist
stage_read_liberty
stage_read_lef
read_verilog $::env(STAGE_IN)
link_design $design_top
stage_read_sdc $::env(STAGE_SDC)

# measure the logic with every flop in its scan form
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set logic_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic_area [expr {$logic_area + $area}]
  set name [$master getName]
  if {[dict exists $kit_scan_twins $name]} {
    set twin [$db findMaster [dict get $kit_scan_twins $name]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
puts [format "floorplan: logic %.1f um2, scan adds %.1f um2" $logic_area $scan_area]

# size a near-square core that the top can stack
# Height goes in pairs of rows, so that the core begins and ends on the same
# rail, and width in whole sites. Of the heights nearest the square, the
# first is taken whose die leaves a channel within stack_channel to the next
# multiple of stack_step.
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($logic_area + $scan_area) / $core_utilization}]
set pair [expr {2 * $kit_row_height}]
set square_pairs [expr {round(sqrt($core_area / $core_aspect) / $pair)}]
lassign $stack_channel channel_least channel_most
set core_height ""
foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
  set height [expr {($square_pairs + $offset) * $pair}]
  set die_height [expr {$height + 2 * $core_margin}]
  set channel [expr {floor(($die_height + $channel_most) / $stack_step + 1e-9) * $stack_step - $die_height}]
  if {$channel >= $channel_least - 1e-9} {
    set core_height $height
    break
  }
}
if {$core_height eq ""} { stage_fail "no core height near the square stacks on $stack_step um" }
puts [format "floorplan: tiles stack on %.2f um with a %.2f um channel" $stack_step $channel]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# make the die, rows and tracks
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# place taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# report the starting utilization
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: utilization with scan %.1f%%" [expr {100.0 * ($logic_area + $scan_area) / $core_um2}]]

stage_write $out floorplan
