# Top bump feed points for sign-off

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# find the outline and the notch
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [um $x]
    set notch_y [um $y]
  }
}

# collect each supply net's M9 straps as x ranges with their y extent
proc straps {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend found [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
  return $found
}
set net_straps [dict create VDD [straps VDD] VSS [straps VSS]]

# place the bumps and feed the straps under each pad
set half [expr {$bump_pad / 2}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set columns [expr {int(($width - 2 * $bump_margin) / $bump_pitch) + 1}]
set rows [expr {int(($height - 2 * $bump_margin) / $bump_pitch) + 1}]
set x_start [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $bump_pitch}]
    set y [expr {$y_start + $row * $bump_pitch}]
    if {$x > $notch_x - $bump_margin && $y > $notch_y - $bump_margin} continue
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set fed 0
    set bump_points {}
    foreach strap [dict get $net_straps $net] {
      lassign $strap x_low x_high y_low y_high
      if {$x_high < $x - $half || $x_low > $x + $half} continue
      set centre [expr {($x_low + $x_high) / 2}]
      foreach offset [list -$half 0 $half] {
        set point_y [expr {min(max($y + $offset, $y_low), $y_high)}]
        lappend bump_points [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
      incr fed
    }
    if {!$fed} { stage_fail "the $net bump at $x $y has no strap under it" }
    dict lappend points $net [join $bump_points {, }]
    dict incr bumps $net
  }
}

# write the sources as TOML, a bump a line
set handle [open $::env(BUMPS_OUT) w]
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  puts $handle "  [join [dict get $points $net] ",\n  "],"
  puts $handle "\]"
}
close $handle
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps of $bump_pad um at a pitch of $bump_pitch um, written to $::env(BUMPS_OUT)"
