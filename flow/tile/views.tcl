# Tile timing view of one corner

source flow/common/stage.tcl
source flow/tile/config.tcl
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set out $::env(STAGE_OUT)

# read the final tile and one corner
# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output and hide hold misses at the top.
foreach lib [kit_liberty $corner] { read_liberty $lib }
read_db $out/final.odb

# read the constraints without input drivers and without case analysis
# The model would otherwise count the clock port's driving cell into every
# arc, and the top adds its own drivers. With the scan enable free, the view
# holds the scan paths too, and the top holds the enable in each mode.
set sdc_in [open $::env(STAGE_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc_in] \n] {^\s*(set_driving_cell|set_case_analysis)}]
close $sdc_in
set sdc_copy $out/view_$name.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $lines \n]
close $sdc_out
set ::clock_tree_built 1
stage_read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $out/final_$name.spef

# write the timing model
write_timing_model -library_name dpd_tile_$name -cell_name $design_top $out/dpd_tile_$name.lib
puts "views: wrote $out/dpd_tile_$name.lib"
report_checks -path_delay min_max -format end -group_path_count 5
