# Resolved constraints of one level, mode and corner

source scripts/handoff_layout.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set project_sdc $::env(HANDOFF_PROJECT_SDC)
set out $::env(HANDOFF_SDC)
file mkdir [file dirname $out]
puts "handoff: resolving the $mode constraints of $level at $corner"

# read the final layout at the corner
handoff_read_layout $level [list $corner]

# read the project's constraints as the flow does after the clock tree
set ::clock_tree_built 1
handoff_read_sdc $project_sdc
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts [format "handoff: budgets of %s at %s count from %s, mean clock arrival %.1f ps" \
    $clock $corner $pin [mean_clock_arrival $clock]]
}
if {![array size ::clock_arrival::chosen]} { handoff_fail "no budget counts from a register at $corner" }

# write the constraints as the timer holds them
write_sdc -no_timestamp -digits 3 $out
puts "handoff: wrote $out"
