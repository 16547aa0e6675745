# Synthesis of one level

source flow/common/kit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# read libraries, LVT first so that it sets the units, macros last
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
read_liberty {*}[kit_liberty SS] {*}$macro_libs
set_dont_use $kit_dont_use
read_lef -tech $kit_tech_lef
read_lef -library {*}$kit_cell_lefs
flow_source $kit_rc_script

# keep registers as written
# Duplicated control registers and the reset tree must survive, each with the
# polarity of its source, so that the fan-out limit and the register names of
# the RTL hold in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read sources
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
set box_options {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top

# read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# tighten the setup target of synthesis alone
# SYNTH_SETUP_UNCERTAINTY gives a clock and a setup uncertainty in ps that
# replace the constraint's while mapping; the written SDC keeps the original.
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)]} {
  lassign $::env(SYNTH_SETUP_UNCERTAINTY) target_clock target_uncertainty
  set_clock_uncertainty -setup $target_uncertainty [get_clocks $target_clock]
  puts "synthesis: setup uncertainty of $target_clock set to $target_uncertainty ps"
}

# build
synthesize -stages $out/stages

# report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv

# count threshold flavours
set cells [get_cells *]
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set total [llength $cells]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/vt.txt w]
puts $summary [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $summary
puts [format "synthesis: %d cells, %d SLVT (%.1f%%)" $total $slvt $share]

# write netlist and constraints
write_netlist $out/$top.v
set sdc_in [open $::env(SYNTH_SDC)]
set sdc_text [netlist_names [read $sdc_in]]
close $sdc_in
set sdc_out [open $out/$top.sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out

if {$share > 25.0} {
  puts "synthesis: SLVT share over 25%"
  exit 1
}
