# Top bump feed points for sign-off

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
read_db $::env(STAGE_IN)

# write the feed points as TOML, a bump a line
set bumps [top_bump_points]
set handle [open $::env(BUMPS_OUT) w]
foreach net {VDD VSS} {
  set lines [lmap bump [dict get $bumps $net] {
    join [lmap point $bump { format {["M9", %.3f, %.3f]} {*}$point }] {, }
  }]
  puts $handle "sources.$net = \["
  puts $handle "  [join $lines ",\n  "],"
  puts $handle "\]"
}
close $handle
puts "bumps: [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps of $bump_pad um at a pitch of $bump_pitch um, written to $::env(BUMPS_OUT)"

# check that the sign-off configuration feeds the same points
# The power table closes the configuration, so its sources run to the end.
if {[info exists ::env(BUMPS_CHECK)]} {
  set handle [open $::env(BUMPS_CHECK)]
  set text [read $handle]
  close $handle
  set handle [open $::env(BUMPS_OUT)]
  set written [read $handle]
  close $handle
  set start [string first "sources.VDD" $text]
  if {$start < 0 || [string range $text $start end] ne $written} {
    stage_fail "the power sources of $::env(BUMPS_CHECK) are not the bumps of this layout: copy $::env(BUMPS_OUT) into it"
  }
  puts "bumps: $::env(BUMPS_CHECK) feeds the bumps of this layout"
}
