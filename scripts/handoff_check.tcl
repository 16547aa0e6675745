# Hand-off timing of one level, mode and corner

source scripts/handoff_layout.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_CHECK_SDC)
set out $::env(HANDOFF_OUT)
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set label "$level $mode $check at $corner"
file mkdir [file dirname $out]
puts "handoff: $label with $sdc"

# read the final layout at the corner
handoff_read_layout $level [list $corner]
report_parasitic_annotation

# read the constraints
# Without a reference figure the file is the project's own, whose budgets
# count from the clock tree, so the tree is marked as built first. A
# hand-off file must stand alone and propagate its clocks itself.
set project [expr {$::env(HANDOFF_REFERENCE) eq ""}]
if {$project} { set ::clock_tree_built 1 }
handoff_read_sdc $sdc
if {$project} { set_propagated_clock [all_clocks] }
if {!$project && [llength [info commands at_mean_arrival]]} { handoff_fail "$label: $sdc sources the project's helper" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { handoff_fail "$label: clock [get_name $clock] is left ideal" }
}

# fail on gaps in the constraints
sta::redirect_string_begin
check_setup -verbose
set gaps [string trim [sta::redirect_string_end]]
if {$gaps ne ""} {
  puts [join [lrange [split $gaps \n] 0 20] \n]
  handoff_fail "$label: check_setup found gaps"
}

# report the worst paths
report_checks -path_delay $delay -group_path_count 5 -digits 2 > $out.paths.txt
set slack [worst_slack -$delay]
if {![string is double -strict $slack] || abs($slack) > 1e6} { handoff_fail "$label: no $check slack ($slack)" }
set handle [open $out w]
puts $handle [format "%s_%s_%s_ps %.3f" $check $mode [string tolower $corner] $slack]
close $handle

# compare with the project's constraints on the same layout
if {!$project} {
  set handle [open $::env(HANDOFF_REFERENCE)]
  set figure [read $handle]
  close $handle
  if {[scan $figure {%s %f} name reference] != 2} { handoff_fail "$label: unreadable reference $::env(HANDOFF_REFERENCE)" }
  set diff [expr {$slack - $reference}]
  set verdict [expr {abs($diff) <= 1.0 ? "matches" : "DIFFERS"}]
  puts [format "handoff: %s %.2f ps, project constraints %.2f ps, difference %.2f ps, %s" \
    $label $slack $reference $diff $verdict]
  if {$verdict ne "matches"} { handoff_fail "$label differs from the final layout's by more than 1 ps" }
} else {
  puts [format "handoff: %s %.2f ps with the project's constraints" $label $slack]
}
