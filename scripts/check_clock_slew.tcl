# Clock-path slew

# Reads the clock-path transition limit from the mode's constraint file and
# the slew at every pin that carries a clock: tree buffers and inverters,
# clock gates, muxes and the clock pins of registers and macros.
source scripts/read_layout.tcl
set out $::env(SLEW_OUT)
set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
file mkdir $out

# find the limit in the constraint file
set file [open $sdc]
set limit ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {\s(\d+(\.\d+)?)(\s|$)} $line -> limit
  }
}
close $file
if {$limit eq ""} {
  puts "clock slew: $sdc sets no clock-path limit"
  puts "clock slew: FAILED"
  exit 1
}
puts "clock slew: $level at $corner against $limit ps from $sdc"

read_layout $level $corner
read_mode $sdc
if {[string match *shift* [file tail $sdc]]} { hold_scan_enable_at_flops }

# read the slew at every clock pin
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
}
set report [open $out/over.txt w]
foreach entry [lsort -real -decreasing -index 0 $over] { puts $report [format "%.1f %s" {*}$entry] }
close $report
puts [format "  %-5s %d clock pins, worst slew %.1f ps at %s, %d over %s ps" \
  [expr {[llength $over] ? "MISS" : "ok"}] $pins $worst $worst_pin [llength $over] $limit]
if {$pins == 0 || [llength $over]} {
  puts "clock slew: FAILED"
  exit 1
}
puts "clock slew: passed"
