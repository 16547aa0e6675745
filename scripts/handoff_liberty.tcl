# Kit sequential library for the hand-off timer

lassign $argv source copy
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# drop the condition of each clock gate's falling clock arc
# OpenSTA stops that arc under "(ENA) + (!ENA * SE)" once scan_en holds SE
# at 1, so no gated register would be clocked in shift. The pulse-width
# checks keep their conditions.
set kept {}
set dropped 0
set previous ""
foreach line $lines {
  if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string trim $previous] eq {timing_type : combinational_fall;}} {
    incr dropped
  } else {
    lappend kept $line
  }
  set previous $line
}
if {!$dropped} {
  puts "handoff: FAILED, no clock gate arc of $source has the condition"
  exit 1
}

# write the copy
file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "handoff: [file tail $copy] with $dropped clock gate arcs freed"
