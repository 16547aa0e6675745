# Top pins

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# list the ports that match each pattern in turn
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [$::block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $names} { lappend matched $name }
    }
    if {![llength $matched]} { stage_fail "pin pattern $pattern matches no port" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# find the notch corner of the die
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [um $x]
    set notch_y [um $y]
  }
}
if {![info exists notch_x]} { stage_fail "the die has no notch" }
set die_height [um [$die yMax]]

# find the tile columns
# The west column is the tiles furthest west, the middle column the next.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  dict lappend columns [[$inst getBBox] xMin] [$inst getBBox]
}
set column_x [lsort -integer [dict keys $columns]]
set west_boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} [dict get $columns [lindex $column_x 0]]]
set spine_low [um [[lindex $west_boxes 0] xMax]]
set spine_high [um [lindex $column_x 1]]

# order the sample inputs by antenna, each valid ahead of its data
# Antennas 0 to 3 enter west of the clock and 4 to 7 east of it, over the
# input buffer that stores them.
set south_order {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
  if {$antenna == 4} { lappend south_order {*}[ports_matching {clk rst_n}] }
  lappend south_order "in_valid\[$antenna\]"
  for {set bit 0} {$bit < 32} {incr bit} { lappend south_order "in_data\[[expr {32 * $antenna + $bit}]\]" }
}

# order the outputs by antenna from south to north
set notch_order {}
for {set antenna 0} {$antenna < 8} {incr antenna} {
  lappend notch_order "out_valid\[$antenna\]"
  for {set bit 0} {$bit < 32} {incr bit} { lappend notch_order "out_data\[[expr {32 * $antenna + $bit}]\]" }
}

# order the ring and scan ports
set west_order [ports_matching $west_pins]

# spread pins evenly over a stretch of edge, each on a track
# The track positions come from the layer's track grid. Pins keep at least
# pin_step_tracks tracks apart.
proc spread_pins {names layer_name low high place} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set tracks [lmap position $positions { expr {[um $position] >= $low && [um $position] <= $high ? [um $position] : [continue]} }]
  set count [llength $names]
  set step [expr {[llength $tracks] / $count}]
  if {$step < $::pin_step_tracks} { stage_fail "$count pins do not fit between $low and $high um on $layer_name" }
  set first [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
  foreach name $names {
    set track [lindex $tracks $first]
    lassign [{*}$place $track] x y width height
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $height]
    incr first $step
  }
  puts [format "pins: %d pins on %s from %.3f to %.3f um, %d tracks apart" $count $layer_name $low $high $step]
}
set half [expr {$pin_length / 2}]

# place the sample inputs, clock and reset on the south edge under the spine
spread_pins $south_order $pin_layer_vertical $spine_low $spine_high \
  [list apply {{x} { list $x $::half 0.024 $::pin_length }}]

# place the outputs on the east-facing edge of the notch
spread_pins $notch_order $pin_layer_horizontal [expr {$notch_y + $die_margin}] [expr {$die_height - $die_margin}] \
  [list apply {{y} { list [expr {$::notch_x - $::half}] $y $::pin_length 0.024 }}]

# place the ring and scan ports at the west end of a row channel
set lower [lindex $west_boxes $west_pin_channel]
set upper [lindex $west_boxes [expr {$west_pin_channel + 1}]]
spread_pins $west_order $pin_layer_horizontal [um [$lower yMax]] [um [$upper yMin]] \
  [list apply {{y} { list $::half $y $::pin_length 0.024 }}]

# check that every signal port has a pin
set missing 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: port [$term getName] has no pin"
    incr missing
  }
}
if {$missing} { stage_fail "$missing ports have no pin" }

stage_write $out pins
