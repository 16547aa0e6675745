# Abstract obstructions over the supply pins

# list the supply pin boxes of a block on one layer
proc abstract_supply_boxes {block layer} {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# merge boxes into one point set
proc abstract_set {boxes} {
  set merged [odb::newSetFromRect 0 0 0 0]
  foreach box $boxes {
    set piece [odb::newSetFromRect {*}$box]
    set next [odb::orSet $merged $piece]
    odb::destroySet $merged
    odb::destroySet $piece
    set merged $next
  }
  return $merged
}

# test whether two boxes share an area
proc abstract_overlap {first second} {
  lassign $first x_low y_low x_high y_high
  lassign $second other_x_low other_y_low other_x_high other_y_high
  return [expr {min($x_high, $other_x_high) > max($x_low, $other_x_low) && min($y_high, $other_y_high) > max($y_low, $other_y_low)}]
}

# count what a block draws on one layer beside its supply pins
# Special wires and via pads that lie inside a supply pin box are the pins
# themselves. Every other special shape, each regular wire or via on the
# layer, each instance whose master has shapes there, each fill, and each
# blockage inside the outline counts, by kind. The floorplan blocks the
# notch on every layer, which lies outside the outline and is not counted.
proc abstract_other_shapes {block layer pin_boxes outline} {
  set counts [dict create special 0 wires 0 instances 0 blockages 0 fills 0]

  # check the special wires against the pin boxes
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach shape [$sbox getViaBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high
    set covered 0
    foreach box $pin_boxes {
      lassign $box pin_x_low pin_y_low pin_x_high pin_y_high
      if {$x_low >= $pin_x_low && $y_low >= $pin_y_low && $x_high <= $pin_x_high && $y_high <= $pin_y_high} {
        set covered 1
        break
      }
    }
    if {!$covered} { dict incr counts special }
  }

  # look for regular wires and vias on the layer
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set on_layer [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
      } else {
        set on_layer [expr {[$shape getTechLayer] eq $layer}]
      }
      if {$on_layer} { dict incr counts wires }
    }
  }

  # look for instances whose masters draw on the layer
  set drawing_masters {}
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $layer} {
          lappend drawing_masters [$master getName]
          break
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $drawing_masters} { dict incr counts instances }
  }

  # look for blockages and fill on the layer
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach piece $outline {
      if {[abstract_overlap $corners $piece]} {
        dict incr counts blockages
        break
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} { dict incr counts fills }
  }
  return $counts
}

# write a length in microns as the abstract writer does
proc abstract_microns {value units} {
  set text [format %.3f [expr {double($value) / $units}]]
  regsub {\.?0+$} $text {} text
  return $text
}

# open an abstract's obstructions from the supply pins' layer up
# The writer blocks every layer that holds a shape, so the supply pins lie
# under an obstruction of their own layer. From the lowest layer of the
# supply pins up, a layer that holds nothing but those pins loses its
# obstruction, and any other layer stays blocked everywhere but on the pins.
# Layers below are left as written.
proc abstract_open_supply_layers {block lef_in lef_out} {
  set tech [[$block getDb] getTech]
  set units [$block getDbUnitsPerMicron]

  # find the lowest layer of the supply pins
  set lowest {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0 && ($lowest eq {} || $level < $lowest)} { set lowest $level }
      }
    }
  }
  if {$lowest eq {}} { stage_fail "the block has no supply pin on a routing layer" }

  # split the abstract into the text before, the obstruction of each layer and the text after
  set handle [open $lef_in]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} { stage_fail "$lef_in has no obstructions" }
  set layers {}
  set rects [dict create]
  foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^    LAYER (\S+) ;$} $line -> name]} {
      lappend layers $name
      dict set rects $name {}
    } elseif {[regexp {^     RECT  (\S+) (\S+) (\S+) (\S+) ;$} $line -> x_low y_low x_high y_high] && [llength $layers]} {
      dict lappend rects $name [lmap value [list $x_low $y_low $x_high $y_high] { expr {round($value * $units)} }]
    } else {
      stage_fail "unread line in the obstructions of $lef_in: $line"
    }
  }

  # decide each layer from the supply pins up
  set kept {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < $lowest} {
      lappend kept $name [dict get $rects $name]
      continue
    }
    set pins [abstract_supply_boxes $block $layer]
    set counts [abstract_other_shapes $block $layer $pins [dict get $rects $name]]
    set others [tcl::mathop::+ {*}[dict values $counts]]
    if {!$others} {
      set held [expr {[llength $pins] ? "only the [llength $pins] supply pin boxes" : "no shape"}]
      puts "abstract: $name holds $held, obstruction taken off"
      continue
    }
    set outline [abstract_set [dict get $rects $name]]
    set supply [abstract_set $pins]
    set open [odb::subtractSet $outline $supply]
    set pieces [lmap rect [odb::getRectangles $open] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
    foreach set [list $outline $supply $open] { odb::destroySet $set }
    set found {}
    dict for {kind count} $counts {
      if {$count} { lappend found "$count $kind" }
    }
    puts "abstract: $name holds [join $found {, }] beside the [llength $pins] supply pin boxes, blocked but for the pins in [llength $pieces] rectangles"
    lappend kept $name $pieces
  }

  # write the abstract with the new obstructions
  set text [lrange $lines 0 $start]
  foreach {name pieces} $kept {
    lappend text "    LAYER $name ;"
    foreach piece $pieces {
      lappend text "     RECT  [join [lmap value $piece { abstract_microns $value $units }]] ;"
    }
  }
  set handle [open $lef_out w]
  puts -nonewline $handle [join [concat $text [lrange $lines $end end]] \n]
  close $handle
}
