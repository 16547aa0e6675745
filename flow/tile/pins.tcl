# Tile pins

source flow/common/stage.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# order the signal pins by group
set placed {}
set sequence {}
set group_count 0
foreach line [split [string trim $pin_groups] \n] {
  set names {}
  foreach pattern $line {
    set matched {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $placed && $name ne $pin_clock} { lappend matched $name }
    }
    if {![llength $matched]} { stage_fail "pin pattern $pattern matches no port" }
    foreach name [lsort -dictionary $matched] {
      lappend names $name
      lappend placed $name
    }
  }
  if {$group_count} { lappend sequence {*}[lrepeat $pin_group_gap {}] }
  lappend sequence {*}$names
  incr group_count
}

# check that every signal port has a place
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {$name ni $placed && $name ne $pin_clock} { stage_fail "port $name is in no pin group" }
}

# put the clock in the middle slot
set middle [expr {([llength $sequence] + 1) / 2}]
set sequence [linsert $sequence $middle $pin_clock]

# spread the slots evenly over the edge between the core margins
# Slots fall on M4 tracks, so every pin is on a routing track.
set die [$block getDieArea]
set track_pitch 0.048
set track_offset 0.012
set low [expr {[$die yMin] / double($dbu) + $core_margin}]
set high [expr {[$die yMax] / double($dbu) - $core_margin}]
set tracks [expr {int(($high - $low) / $track_pitch)}]
set step [expr {$tracks / [llength $sequence]}]
if {$step < 2} { stage_fail "[llength $sequence] pin slots do not fit on the edge" }
set first [expr {$low + ($tracks - $step * ([llength $sequence] - 1)) / 2 * $track_pitch}]
set first [expr {round(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set edge_x [expr {[$die xMax] / double($dbu)}]
puts [format "pins: %d pins in %d slots, %d tracks apart" [llength $placed] [llength $sequence] $step]

# place the pins
set slot 0
foreach name $sequence {
  if {$name ne ""} {
    set y [expr {$first + $slot * $step * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$edge_x - $pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
  }
  incr slot
}

stage_write $out pins
