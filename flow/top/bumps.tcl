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
