# Top items of the floorplan check

# The floorplan check sources this file as the top's settings. The top
# reuses the check's items for supply pins, threshold mix and macro
# orientation, and brings its own for the L outline, the notch, the tile
# channels, the side each tile faces, the pins on three edges, the layers
# and the chains through the tiles.
source flow/top/config.tcl
set check_macro_lefs [top_macro_lefs]
set check_slvt_max_pct 25
set check_shape_tolerance 0.01
set supply_pin_layer M9
set check_items {
  check_outline check_bounding_box check_notch check_top_utilization check_channels check_tile_facing check_top_pins
  check_supply_pins check_top_layers check_vt_mix check_macros check_top_scan
}

# read the corners of the die from the DEF
# OpenROAD's database gives the polygon to Tcl as an opaque vector, so the
# DIEAREA statement is read from the file itself.
proc die_points {} {
  set file [open $::env(CHECK_DEF)]
  set text [read $file]
  close $file
  if {![regexp {DIEAREA([^;]*);} $text -> corners]} { return {} }
  set points [regexp -all -inline {\d+} $corners]

  # A rectangle may be given by two corners alone.
  if {[llength $points] == 4} {
    lassign $points x0 y0 x1 y1
    set points [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
  }
  return $points
}

# find the notch of the die as {x0 y0 x1 y1} in database units
proc notch_box {} {
  foreach {x y} [die_points] {
    if {$x != [$::die xMin] && $x != [$::die xMax] && $y != [$::die yMin] && $y != [$::die yMax]} {
      return [list $x $y [$::die xMax] [$::die yMax]]
    }
  }
  return {}
}

# tell whether a box reaches into the inside of another
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# L outline: bounding box and notch in proportion
proc check_outline {} {
  set points [expr {[llength [die_points]] / 2}]
  set notch [notch_box]
  set width [um [$::die dx]]
  set height [um [$::die dy]]
  set ratio [expr {$width / $height}]
  item outline_ratio [expr {abs($ratio / $::die_aspect - 1) <= $::check_shape_tolerance}] \
    [format "%.2f x %.2f um, %.3f to 1 (target %.2f within %.0f%%)" $width $height $ratio $::die_aspect [expr {100 * $::check_shape_tolerance}]]
  if {$points != 6 || ![llength $notch]} {
    item notch_shape 0 "the die has $points corners and no northeast notch"
    return
  }
  lassign $notch x0 y0 x1 y1
  set notch_width [expr {($x1 - $x0) / double([$::die dx])}]
  set notch_height [expr {($y1 - $y0) / double([$::die dy])}]
  set ok [expr {abs($notch_width / $::notch_width_share - 1) <= $::check_shape_tolerance &&
                abs($notch_height / $::notch_height_share - 1) <= $::check_shape_tolerance}]
  item notch_shape $ok [format "%.1f%% of the width by %.1f%% of the height (target %.0f%% by %.0f%%)" \
    [expr {100 * $notch_width}] [expr {100 * $notch_height}] [expr {100 * $::notch_width_share}] [expr {100 * $::notch_height_share}]]
}

# bounding box of the L within the outline target
proc check_bounding_box {} {
  set area [expr {[um [$::die dx]] * [um [$::die dy]]}]
  item bounding_box [expr {$area <= $::die_area_most}] \
    [format "%.1f um2 (at most %.0f um2)" $area $::die_area_most]
}

# nothing in the notch: no cell, pin, strap or wire
proc check_notch {} {
  set notch [notch_box]
  if {![llength $notch]} { item notch_empty 0 "no notch"; return }
  lassign $notch x0 y0 x1 y1
  set found {}
  foreach inst [$::block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend found [$inst getName] }
  }
  foreach term [$::block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { if {[overlaps $box $x0 $y0 $x1 $y1]} { lappend found [$term getName] } }
    }
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] { if {[overlaps $box $x0 $y0 $x1 $y1]} { lappend found [$net getName]; break } }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer shape_x0 shape_y0 shape_x1 shape_y1
      if {$shape_x0 < $x1 && $shape_x1 > $x0 && $shape_y0 < $y1 && $shape_y1 > $y0} { lappend found [$net getName]; break }
    }
  }
  foreach row [$::block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} { lappend found [$row getName] }
  }
  item notch_empty [expr {![llength $found]}] "[llength $found] objects in the notch [lrange $found 0 4]"
}

# standard cells over the rows, and macros over the L-shaped die
# The macros alone take about 70% of the L, so the rows left between them
# are what the top's logic must fit in.
proc check_top_utilization {} {
  set points [die_points]
  set die_area 0.0
  foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
    set die_area [expr {$die_area + [um $x0] * [um $y1] - [um $x1] * [um $y0]}]
  }
  set die_area [expr {abs($die_area) / 2}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  }
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  if {$row_area <= 0} { item utilization 0 "no rows"; return }
  set pct [expr {100.0 * $cell_area / $row_area}]
  item utilization [expr {$pct <= 100 * $::top_utilization_most}] \
    [format "cells %.1f%% of the %.0f um2 of rows (at most %.0f%%), macros %.1f%% of the %.0f um2 die" \
      $pct $row_area [expr {100 * $::top_utilization_most}] [expr {100.0 * $macro_area / $die_area}] $die_area]
}

# plain channels between stacked tiles, each at most tile_channel_most
proc check_channels {} {
  set tiles [lmap inst [$::block getInsts] { expr {[[$inst getMaster] getName] eq $::tile_master ? [$inst getBBox] : [continue]} }]
  set widths {}
  set ok 1
  foreach lower $tiles {
    foreach upper $tiles {
      if {[$upper yMin] < [$lower yMax] || [$upper xMin] >= [$lower xMax] || [$upper xMax] <= [$lower xMin]} continue
      set nearest 1
      foreach other $tiles {
        if {$other ne $upper && $other ne $lower && [$other yMin] >= [$lower yMax] && [$other yMin] < [$upper yMin] &&
            [$other xMin] < [$lower xMax] && [$other xMax] > [$lower xMin]} { set nearest 0 }
      }
      if {!$nearest} continue
      set width [um [expr {[$upper yMin] - [$lower yMax]}]]
      lappend widths [format %.2f $width]
      if {$width > $::tile_channel_most || $width < 0} { set ok 0 }
    }
  }
  item tile_channels [expr {$ok && [llength $widths] == 5}] "[llength $widths] channels of [lsort -unique $widths] um (at most $::tile_channel_most)"
}

# tiles with their pins toward the spine or the east channel: east in the
# west column, west in the middle column and the east arm
proc check_tile_facing {} {
  set tiles [lmap inst [$::block getInsts] { expr {[[$inst getMaster] getName] eq $::tile_master ? $inst : [continue]} }]
  if {![llength $tiles]} { item tile_facing 0 "no tiles"; return }

  # find the side of the unturned tile that holds its signal pins
  set master [[lindex $tiles 0] getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set pins_east [expr {$count && $sum / $count > [$master getWidth] / 2.0}]

  set west_x [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] xMin }]]
  set wrong {}
  foreach inst $tiles {
    set faces_east [expr {$pins_east != ([$inst getOrient] in {MY R180})}]
    set in_west_column [expr {[[$inst getBBox] xMin] == $west_x}]
    if {$faces_east != $in_west_column} { lappend wrong "[$inst getName]:[$inst getOrient]" }
  }
  item tile_facing [expr {![llength $wrong]}] "[llength $tiles] tiles, [llength $wrong] facing away [lrange $wrong 0 4]"
}

# pins on their edges: samples south, outputs on the notch, ring and scan west
proc check_top_pins {} {
  lassign [notch_box] notch_x notch_y
  set tiles [lmap inst [$::block getInsts] { expr {[[$inst getMaster] getName] eq $::tile_master ? [$inst getBBox] : [continue]} }]
  set west_x [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
  set west_tiles [lmap box $tiles { expr {[$box xMin] == $west_x ? $box : [continue]} }]
  set wrong {}
  set counts {south 0 notch 0 west 0}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    if {$box eq ""} { lappend wrong "$name:unplaced"; continue }
    set layer [[$box getTechLayer] getName]
    set side ""
    foreach {edge patterns} [list south $::south_pins notch $::notch_pins west $::west_pins] {
      foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    switch $side {
      south { set ok [expr {[$box yMin] == [$::die yMin] && $layer eq $::pin_layer_vertical}] }
      notch { set ok [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && $layer eq $::pin_layer_horizontal}] }
      west {
        set ok [expr {[$box xMin] == [$::die xMin] && $layer eq $::pin_layer_horizontal}]
        set in_channel 0
        foreach lower $west_tiles {
          foreach upper $west_tiles {
            if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} { set in_channel 1 }
          }
        }
        set ok [expr {$ok && $in_channel}]
      }
      default { set ok 0 }
    }
    if {$ok} { dict incr counts $side } else { lappend wrong "$name:$layer" }
  }
  item pin_sides [expr {![llength $wrong]}] \
    "south [dict get $counts south], notch [dict get $counts notch], west channel [dict get $counts west], [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# signal wires and pins up to signal_top_layer, supply straps up to M9
proc check_top_layers {} {
  set signal_limit [[$::tech findLayer $::signal_top_layer] getRoutingLevel]
  set supply_limit [[$::tech findLayer M9] getRoutingLevel]
  set above 0
  foreach net [$::block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { incr above }
      }
    }
    foreach shape [wire_shapes $net] {
      if {[[lindex $shape 0] getRoutingLevel] > $limit} { incr above }
    }
  }
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { if {[[$box getTechLayer] getRoutingLevel] > $signal_limit} { incr above } }
    }
  }
  item routing_layers [expr {$above == 0}] "$above shapes above $::signal_top_layer (signals) or M9 (supplies)"
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}

# the scan flops, tile pins or output port that a net feeds, through buffers
proc top_chain_step {net} {
  if {$net eq "NULL"} { return {} }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq $::tile_master && [string match scan_in* $pin]} { lappend found [list tile $inst $pin]; continue }
      if {[string match SDF* [$master getName]] && $pin eq "SI"} { lappend found [list flop $inst]; continue }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
      }
    }
  }
  return $found
}

# every flop but the reset synchronizers a scan flop, every chain on one
# clock from its scan_in port through its flops and tiles to its scan_out
proc check_top_scan {} {
  set plain {}
  set scan_flops {}
  set disabled 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match DFFASR* [$master getName]]} continue
    if {![string match SDF* [$master getName]]} { lappend plain [$inst getName]; continue }
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr disabled }
  }
  item scan_flops [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"
  item scan_enable [expr {$disabled == 0}] "$disabled scan flops without a scan enable"

  set on_chain 0
  set chains_ok 1
  set summaries {}
  dict for {clock chains} $::scan_chain_clocks {
    foreach chain $chains {
      set head [$::block findBTerm "scan_in\[$chain\]"]
      set net [expr {$head eq "NULL" ? "NULL" : [$head getNet]}]
      set flops 0
      set tiles 0
      set clocks {}
      set seen {}
      while 1 {
        set next [top_chain_step $net]
        if {[llength $next] != 1} { set chains_ok 0; lappend summaries "$chain:broken after $flops flops"; break }
        lassign [lindex $next 0] kind what pin
        if {$kind eq "port"} {
          if {$what ne "scan_out\[$chain\]"} { set chains_ok 0 }
          lappend summaries "$chain:$flops flops and $tiles tiles on [join [lsort -unique $clocks] /]"
          break
        }
        if {[dict exists $seen $what]} { set chains_ok 0; lappend summaries "$chain:loop"; break }
        dict set seen $what 1
        if {$kind eq "tile"} {
          incr tiles
          lappend clocks [clock_port $what clk]
          set net [[$what findITerm [string map {scan_in scan_out} $pin]] getNet]
        } else {
          incr flops
          lappend clocks [clock_port $what CLK]
          set net [[$what findITerm QN] getNet]
        }
      }
      if {[lsort -unique $clocks] ne [list $clock]} { set chains_ok 0 }
      incr on_chain $flops
    }
  }
  set all_on [expr {$on_chain == [llength $scan_flops]}]
  item scan_chains [expr {$chains_ok && $all_on}] "[join $summaries {, }]; $on_chain of [llength $scan_flops] flops on chains"
}
