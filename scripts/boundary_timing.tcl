# Timing at the tile boundary

# One session times one mode at one corner (setup at SS, hold at FF), either
# flat with the tiles' netlists (level top) or over the tile's timing views
# (level top_views), and writes the worst slack through every data pin of
# every tile copy.
source scripts/read_layout.tcl
set out $::env(BOUNDARY_OUT)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set level $::env(BOUNDARY_LEVEL)
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
file mkdir $out
puts "boundary timing: $mode $check at $corner, $level"

read_layout $level $corner
read_mode $::env(BOUNDARY_SDC)

# hold the scan enable at the scan flops alone in shift mode
# A clock gate whose SE is held at 1 passes no clock edge in the timer, so
# flat timing would leave every register behind the tiles' gates untimed.
# The gates' enables stay free, which opens them as the constant does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "boundary timing: scan enable held at 1 on [llength $scan_flops] scan flops, clock gates left free"
}

# list the data pins of the tile copies
# The clock pin is left out: its paths are the clock tree, not data that
# crosses the boundary.
set tiles [get_cells -filter "ref_name == $::tile_master" *]
set pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin name] ne "clk"} { lappend pins $pin }
  }
}
puts "boundary timing: [llength $pins] data pins on [llength $tiles] tile copies"

# find the leaf pins that every path through a tile pin reaches
# A tile pin of the flat session is hierarchical and has no timing node of
# its own. Its paths go on to the leaf pins of its net on the far side: the
# loads inside the tile for an input, those outside for an output.
proc far_pins {pin} {
  if {![get_property $pin is_hierarchical]} { return [list $pin] }
  set prefix [string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]]
  set inside [expr {[get_property $pin direction] eq "input"}]
  set far {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[get_property $other is_hierarchical]} { continue }
    if {[string equal -length [string length $prefix] $prefix [get_full_name $other]] == $inside} { lappend far $other }
  }
  $connected finish
  return $far
}

# find the worst slack through each pin, and where a top port lies on the
# far side of the top's logic, whether the worst path starts or ends there
# The port budgets count from the mean clock arrival at the registers, which
# flat timing takes over the tiles' registers too, so a port path's own end
# is written down for the comparison to take that shift off.
set table [open $out/pins.tsv w]
puts $table "# $mode $check $corner $level"
set timed {}
foreach pin $pins {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set far [far_pins $pin]
  set slack INF
  set reaches_port 0
  foreach leaf $far {
    set leaf_slack [get_property $leaf slack_$delay]
    if {$leaf_slack ne "INF" && ($slack eq "INF" || $leaf_slack < $slack)} { set slack $leaf_slack }
    if {$direction eq "input"} {
      set cone [get_fanin -to $leaf -startpoints_only -flat]
    } else {
      set cone [get_fanout -from $leaf -endpoints_only -flat]
    }
    foreach point $cone {
      if {[get_property $point is_port]} { set reaches_port 1 }
    }
  }
  if {$slack eq "INF"} {
    puts $table "$name\t$direction\tnone\t-\t-"
    continue
  }
  lappend timed [list $name $slack]
  set port_side -
  set port_time -
  if {$reaches_port} {
    set path [find_timing_paths -through $pin -path_delay $delay]
    set points [get_property $path points]
    if {[get_property [get_property $path startpoint] is_port]} {
      set port_side from
      set port_time [format %.2f [get_property [lindex $points 0] arrival]]
    } elseif {[get_property [get_property $path endpoint] is_port]} {
      set port_side to
      set sign [dict get {max 1 min -1} $delay]
      set port_time [format %.2f [expr {[get_property [lindex $points end] arrival] + $sign * [get_property $path slack]}]]
    }
  }
  puts $table [format "%s\t%s\t%.2f\t%s\t%s" $name $direction $slack $port_side $port_time]
}
close $table
puts "boundary timing: [llength $timed] of [llength $pins] pins timed"

# report the worst paths through the worst pins
set worst_count 10
set ends [open $out/paths.tsv w]
set report $out/paths.txt
file delete $report
foreach entry [lrange [lsort -real -index 1 $timed] 0 [expr {$worst_count - 1}]] {
  lassign $entry name slack
  set path [find_timing_paths -through [get_pins $name] -path_delay $delay]
  puts $ends [format "%s\t%s\t%s\t%.2f" $name [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  report_checks -through [get_pins $name] -path_delay $delay -digits 1 >> $report
}
close $ends

# fail a session that times no pin
if {![llength $timed]} {
  puts "boundary timing: FAILED, no tile pin is timed"
  exit 1
}
lassign [lindex [lsort -real -index 1 $timed] 0] name slack
puts [format "boundary timing: %s %s at %s, %s, worst %.1f ps at %s" $mode $check $corner $level $slack $name]
