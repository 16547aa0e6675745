# Top timing model of one corner

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set corner $::env(MODEL_CORNER)
set out $::env(STAGE_OUT)
file mkdir $out

# read the final layout with one corner
# One corner a session: with several loaded, the fast model would carry the
# slow clock-to-output and hide hold misses at the chip level.
foreach lib [concat [kit_liberty $corner] [top_macro_liberty $corner]] { read_liberty $lib }
read_db $::env(STAGE_IN)

# read the constraints without their input drivers
# The model would otherwise count the driving cell of the clock port into
# every arc, and the chip adds its own drivers.
set sdc_in [open $::env(STAGE_SDC)]
set lines [lsearch -all -inline -not -glob [split [read $sdc_in] \n] {set_driving_cell *}]
close $sdc_in
set sdc_copy $out/${design_top}_[string tolower $corner].sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $lines \n]
close $sdc_out
set ::clock_tree_built 1
stage_read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# write the model
set library ${design_top}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $design_top $out/$library.lib
puts "model: wrote $out/$library.lib"
report_checks -path_delay max -format end -group_path_count 5
