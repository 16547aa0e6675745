# Tile views for the top

source flow/common/stage.tcl
source flow/top/config.tcl
set corner $::env(VIEW_CORNER)
set out $views_dir
file mkdir $out

# read the placed tile and one corner
# One corner a session: with several loaded, every view would carry the slow
# clock-to-output and hide hold misses at the top.
read_db $::env(TILE_DB)
foreach lib [kit_liberty $corner] { read_liberty $lib }

# read the tile's constraints without their input drivers
# The timing model would otherwise count the driving cell of the clock port
# into every arc (about 25 ps), and the top adds its own drivers.
set sdc_in [open $::env(TILE_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $sdc_in] \n] {set_driving_cell *}]
close $sdc_in
set sdc_copy $out/dpd_tile_[string tolower $corner].sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $lines \n]
close $sdc_out
stage_read_sdc $sdc_copy

# estimate wires from the placement
stage_set_wires
estimate_parasitics -placement

# write the timing model
write_timing_model -library_name dpd_tile_[string tolower $corner] -cell_name $tile_master \
  [tile_liberty $corner]
puts "views: wrote [tile_liberty $corner]"

# write the abstract once, from the slow session
# Each routing layer that the tile uses is blocked over its whole area, so
# the top routes across tiles on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $tile_lef
  puts "views: wrote $tile_lef"
}

# report the boundary
report_checks -path_delay max -format end -group_path_count 5
