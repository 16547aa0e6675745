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

# derate the delay arcs as the constraints do
# The model writer derates the setup and hold checks but leaves the
# clock-to-output arcs at nominal delay. Scale those by the constraints'
# global derate, early in the groups with an sdf_cond, which hold the early
# times, and late in the others.
foreach line $lines {
  if {[regexp {^\s*set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$} $line -> side factor kind]} {
    dict set derates $side $kind $factor
  }
}
foreach side {early late} {
  if {[dict get $derates $side cell] != [dict get $derates $side net]} {
    error "model: cell and net derates differ ($side), so one factor cannot stand for both"
  }
}
set model_in [open $out/$library.lib]
set model_lines [split [read $model_in] \n]
close $model_in
set type ""
set early 0
set factor ""
set scaled 0
set derated {}
foreach line $model_lines {
  if {[string match {*timing() \{*} $line]} {
    set type ""
    set early 0
  }
  regexp {timing_type : (\w+);} $line -> type
  if {[string match {*sdf_cond :*} $line]} { set early 1 }
  if {[regexp {^\s*cell_(rise|fall)\(} $line] && $type in {rising_edge falling_edge combinational}} {
    set factor [dict get $derates [expr {$early ? "early" : "late"}] cell]
    incr scaled
  } elseif {$factor ne "" && [string match {*\}*} $line]} {
    set factor ""
  }
  if {$factor ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set line $head[join [lmap number [split $numbers ,] { format %.2f [expr {$number * $factor}] }] ,]$tail
  }
  lappend derated $line
}
set model_out [open $out/$library.lib w]
puts -nonewline $model_out [join $derated \n]
close $model_out
if {!$scaled} { error "model: no delay arc found to derate in $out/$library.lib" }
puts "model: wrote $out/$library.lib, $scaled delay tables derated"
report_checks -path_delay max -format end -group_path_count 5
