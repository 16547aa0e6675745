# Helpers of the top flow

# options of the clock tree beyond the plain command, none by default
proc pnr_clock_tree_options {max_skew {untimed 0}} { return {} }

# take the router's own options from its hooks, where given
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

# free the scan enable for hold repair
# The case analysis is lifted so that the shift paths into SI get their
# hold repair at the functional skew. The scan enable's own paths to SE pins
# and clock-gate test enables stay constant in both modes, where sign-off
# holds it, so they are left out of hold repair with a false path.
proc top_free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -hold -from [get_ports $::scan_enable_port]
}

# repair hold with the hold cells alone
proc top_repair_hold {args} {
  unset_dont_use $::hold_cells
  set_dont_use $::hold_barred_cells
  repair_timing -hold {*}$args
  unset_dont_use $::hold_barred_cells
  set_dont_use $::kit_dont_use
}

# convert database units to microns
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# round up or down to a grid
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# least common multiple of two whole numbers
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  return [expr {$a / $x * $b}]
}

# read the strap pattern of a macro's supply pins on one layer
# Returns the strap width, the gap between the first strap and the next, the
# pitch at which the pair repeats, the lowest strap's south edge above the
# macro's south edge, and whether that strap is POWER or GROUND. Slivers
# that an abstract leaves at the macro's edges are skipped.
proc strap_pattern {master layer_name} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box getDX] < [$master getWidth] / 2} continue
        dict set boxes [$box yMin] [list $type [$box yMax]]
      }
    }
  }
  set lows [lsort -integer [dict keys $boxes]]
  if {[llength $lows] < 3} { error "[$master getName] has no strap pattern on $layer_name" }
  lassign [dict get $boxes [lindex $lows 0]] first_type first_high
  set width [expr {$first_high - [lindex $lows 0]}]
  set gap [expr {[lindex $lows 1] - $first_high}]
  set pitch [expr {[lindex $lows 2] - [lindex $lows 0]}]
  return [list [um $width] [um $gap] [um $pitch] [um [lindex $lows 0]] $first_type]
}

# set wire estimates, with the resistance that the platform leaves out on
# the mesh layers
proc top_set_wires {} {
  stage_set_wires
  set_layer_rc -layer M8 -resistance $::grid_m8_resistance
  set_layer_rc -layer M9 -resistance $::grid_m9_resistance
}

# read the slow and the fast corner for repair after the tree
# Setup is repaired on the slow corner and hold on the fast one, so each
# corner gets its own kit, memory and tile libraries.
proc top_read_corners {} {
  define_corners ss ff
  foreach corner {ss ff} {
    set name [string toupper $corner]
    foreach lib [concat [kit_liberty $name] [top_macro_liberty $name]] { read_liberty -corner $corner $lib }
  }
}

# read the design of an earlier stage behind the clock tree
# The SDC is read once the tree is marked as built, so that the port budgets
# count from the registers' mean clock arrival.
proc top_read_built {database} {
  top_read_corners
  read_db $database
  set ::clock_tree_built 1
  stage_read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  top_set_wires
  set_wire_rc -clock -layer $::cts_wire_layer
  set_dont_use $::kit_dont_use
}

# count the violations in a report of the router's checker
# The router takes the notch for an obstruction, so each pin on the notch's
# edge gets an end-of-line marker against it, which sign-off's checker,
# reading the notch as outside the die, does not give. Markers between a
# pin's net and an obstruction that lie on the notch's edges, within a few
# nanometres, are counted apart. Returns the other markers and those.
proc top_count_markers {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x [um $x]
      set notch_y [um $y]
    }
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set other 0
  set notch 0
  foreach {all sources x_low y_low x_high y_high} [regexp -all -inline \
      {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set on_edge [expr {(abs($x_low - $notch_x) < 0.005 && abs($x_high - $notch_x) < 0.005 && $y_low >= $notch_y) ||
                       (abs($y_low - $notch_y) < 0.005 && abs($y_high - $notch_y) < 0.005 && $x_low >= $notch_x)}]
    if {[info exists notch_x] && $on_edge && [string match *obstruction* $sources]} { incr notch } else { incr other }
  }
  return [list $other $notch]
}

# nets of the rule violations away from the notch, with their boxes
proc top_marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  set boxes {}
  foreach {all sources box} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer} $text] {
    if {[string match *obstruction* $sources]} { continue }
    lappend boxes [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $box]
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set name [string map {\\ {}} $name]
      if {$name ni $nets} { lappend nets $name }
    }
  }
  return [list $nets $boxes]
}

# route the nets at the last violations again from scratch
# A repair round can leave a short in a crowded spot that the router's
# rounds do not clear on the wires that it kept. The nets in violation and
# every signal net whose wire passes within reach of a marker lose their
# wires and are routed anew.
proc top_reroute_markers {report bottom_layer top_layer out name reach} {
  set block [ord::get_db_block]
  lassign [top_marker_nets $report] nets boxes
  set units [$block getDbUnitsPerMicron]
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $units)} }] x_low y_low x_high y_high
    set margin [expr {round($reach * $units)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
      set wire [$net getWire]
      if {$wire eq "NULL"} { continue }
      set bounds [$wire getBBox]
      if {[$bounds xMin] > $x_high + $margin || [$bounds xMax] < $x_low - $margin ||
          [$bounds yMin] > $y_high + $margin || [$bounds yMax] < $y_low - $margin} { continue }
      set other [$net getName]
      if {$other ni $nets} { lappend nets $other }
    }
  }
  puts "reroute: [llength $boxes] markers, [llength $nets] nets within $reach um: [lrange $nets 0 9]"
  if {![llength $nets]} { return 0 }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "reroute: net $name of $report not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $::drt_time_limit -output_drc $out/${name}_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $report
  return [llength $nets]
}

# write what a report command prints into a file
proc top_write_report {file command} {
  with_output_to_variable text $command
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# list the nets of input ports that reach logic without a buffer
# Clock ports are left to the tree.
proc top_bare_inputs {} {
  set nets {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in {clk ring_clk}} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# put a buffer on each input port whose net reaches logic directly
# Setup repair may take out the buffer that placement put behind a port,
# and every port that switches must meet a buffer first.
proc top_buffer_bare_inputs {} {
  set nets [top_bare_inputs]
  foreach net $nets {
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer -buffer_name port_buffer -net_name port_net
  }
  puts "ports: [llength $nets] input ports given a buffer"
}

# place the bumps and list the feed points of each
# Returns, for VDD and VSS, a list of bumps, each a list of {x y} points in
# microns: three along every M9 strap of its net under the pad. VDD and VSS
# alternate on the bump grid, and bumps keep bump_margin from the die's
# edges and the notch.
proc top_bump_points {} {
  set block [ord::get_db_block]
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

  # collect each supply net's M9 straps
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net_name [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
      }
    }
  }

  # feed the straps under each pad
  set pitch $::bump_pitch
  set margin $::bump_margin
  set half [expr {$::bump_pad / 2}]
  set bumps [dict create VDD {} VSS {}]
  set columns [expr {int(($width - 2 * $margin) / $pitch) + 1}]
  set rows [expr {int(($height - 2 * $margin) / $pitch) + 1}]
  set x_start [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {($height - ($rows - 1) * $pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_start + $column * $pitch}]
      set y [expr {$y_start + $row * $pitch}]
      if {$x > $notch_x - $margin && $y > $notch_y - $margin} continue
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set points {}
      foreach strap [dict get $straps $net] {
        lassign $strap x_low x_high y_low y_high
        if {$x_high < $x - $half || $x_low > $x + $half} continue
        set centre [expr {($x_low + $x_high) / 2}]
        foreach offset [list -$half 0 $half] {
          lappend points [list $centre [expr {min(max($y + $offset, $y_low), $y_high)}]]
        }
      }
      if {![llength $points]} { stage_fail "the $net bump at $x $y has no strap under it" }
      dict lappend bumps $net $points
    }
  }
  return $bumps
}

# size up the clock tree's buffers whose loads see too slow an edge
# Each round reads the slew at the loads of every buffer on a clock net,
# at the slowest corner loaded, and gives each buffer over its aim the next
# size of clock_slew_sizes. A buffer that drives registers is held to the
# leaf aim, one that drives only buffers, gates and macros to the trunk aim.
# The parasitics script runs before each round.
proc top_repair_clock_slew {trunk_aim leaf_aim rounds parasitics} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes $::clock_slew_sizes
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    eval $parasitics
    set resized 0
    set worst 0.0
    foreach inst [$block getInsts] {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set aim $trunk_aim
      foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set aim $leaf_aim }
      }
      set slew 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst [expr {max($worst, $slew - $aim)}]
      if {$slew <= $aim || $index == [llength $sizes] - 1} continue
      $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
    puts [format "clock slew: round %d, worst %+.1f ps against the aim at a clock buffer's loads, %d buffers made larger" \
      $round $worst $resized]
    incr total $resized
    if {!$resized} break
  }
  return $total
}

# remove a buffer that drives nothing, and those behind it that then drive
# nothing
proc remove_dead_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_dead_buffers $input
}

# mark the free points of the die on a grid of clock_path_grid
# A grid point is free where a row lies under it and no hard blockage covers
# it, so that a cell placed there stays near it through legalization. The
# rows keep their halo from every macro, so the free points outline the
# channels between tiles and memories.
proc top_free_grid {} {
  global free_grid free_grid_step
  set block [ord::get_db_block]
  set step [expr {int(round($::clock_path_grid * [$block getDbUnitsPerMicron]))}]
  set half [expr {$step / 2.0}]
  array unset free_grid
  foreach row [$block getRows] {
    set box [$row getBBox]
    set i0 [expr {int(ceil(([$box xMin] - $half) / $step))}]
    set i1 [expr {int(floor(([$box xMax] - $half) / $step))}]
    set j0 [expr {int(ceil(([$box yMin] - $half) / $step))}]
    set j1 [expr {int(floor(([$box yMax] - 1 - $half) / $step))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} { set free_grid($i,$j) 1 }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set i0 [expr {int(ceil(([$box xMin] - $half) / $step))}]
    set i1 [expr {int(floor(([$box xMax] - $half) / $step))}]
    set j0 [expr {int(ceil(([$box yMin] - $half) / $step))}]
    set j1 [expr {int(floor(([$box yMax] - $half) / $step))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} { unset -nocomplain free_grid($i,$j) }
    }
  }
  set free_grid_step $step
  puts "free grid: [array size free_grid] free points at $::clock_path_grid um"
}

# find the free grid point nearest to a point, by rings of growing size
proc top_free_cell {x y} {
  global free_grid free_grid_step
  set ci [expr {int(floor(double($x) / $free_grid_step))}]
  set cj [expr {int(floor(double($y) / $free_grid_step))}]
  for {set r 0} {$r <= 200} {incr r} {
    set best ""
    for {set i [expr {$ci - $r}]} {$i <= $ci + $r} {incr i} {
      foreach j [expr {abs($i - $ci) == $r ? [lsort -unique [list [expr {$cj - $r}] $cj [expr {$cj + $r}]]] : [list [expr {$cj - $r}] [expr {$cj + $r}]]}] {
        if {$r > 0 && abs($i - $ci) < $r && abs($j - $cj) < $r} continue
        if {![info exists free_grid($i,$j)]} continue
        set distance [expr {abs(($i + 0.5) * $free_grid_step - $x) + abs(($j + 0.5) * $free_grid_step - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $i $j $distance] }
      }
    }
    if {$best ne ""} { return [lrange $best 0 1] }
  }
  stage_fail "no free point near [um $x] [um $y]"
}

# find a shortest path over free grid points between two points
# Returns the points of the path in database units, from the first point to
# the free grid point nearest the second. Where the free points of the two
# ends don't join, the path is the straight line, and a message says so.
proc top_free_path {x0 y0 x1 y1} {
  global free_grid free_grid_step
  set key "$x0 $y0 $x1 $y1"
  if {[info exists ::free_path_cache($key)]} { return $::free_path_cache($key) }
  lassign [top_free_cell $x0 $y0] si sj
  lassign [top_free_cell $x1 $y1] ti tj
  array set previous [list $si,$sj start]
  set queue [list $si $sj]
  set head 0
  set found [expr {$si == $ti && $sj == $tj}]
  while {!$found && $head < [llength $queue]} {
    set i [lindex $queue $head]
    set j [lindex $queue [expr {$head + 1}]]
    incr head 2
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {![info exists free_grid($ni,$nj)] || [info exists previous($ni,$nj)]} continue
      set previous($ni,$nj) "$i,$j"
      if {$ni == $ti && $nj == $tj} { set found 1; break }
      lappend queue $ni $nj
    }
  }
  if {!$found} {
    puts [format "free path: none from %.1f %.1f to %.1f %.1f, straight line taken" [um $x0] [um $y0] [um $x1] [um $y1]]
    set path [list [list $x0 $y0] [list [expr {int($x1)}] [expr {int($y1)}]]]
    set ::free_path_cache($key) $path
    return $path
  }
  set cells {}
  set cell "$ti,$tj"
  while {$cell ne "start"} {
    lappend cells $cell
    set cell $previous($cell)
  }
  set path [list [list $x0 $y0]]
  foreach cell [lreverse $cells] {
    lassign [split $cell ,] i j
    lappend path [list [expr {int(($i + 0.5) * $free_grid_step)}] [expr {int(($j + 0.5) * $free_grid_step)}]]
  }
  set ::free_path_cache($key) $path
  return $path
}

# measure a path, and find the point at a distance along it
proc top_path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
proc top_path_point {path distance} {
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$piece > 0 && $walked + $piece >= $distance} {
      set share [expr {double($distance - $walked) / $piece}]
      return [list [expr {int([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share)}] \
                   [expr {int([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share)}]]
    }
    set walked [expr {$walked + $piece}]
  }
  return [lindex $path end]
}

# split the clock wires that sizing leaves too slow
# Each load of a clock net whose edge is slower than the aim at the slowest
# corner loaded, at least clock_split_least from its driver along the free
# points, is fed through a chain of buffers along that way, one every
# clock_split_span or less. As in the sizing, a net that drives registers
# is held to the leaf aim, others to the trunk aim. A load nearer than that
# is left to the sizing and reported. Returns the number of buffers added.
proc top_split_clock_wires {trunk_aim leaf_aim} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    set upstream 0.0
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet [[$input getInst] getName]/[[$input getMTerm] getName]]
      if {$pin ne ""} { set upstream [expr {max($upstream, [get_property $pin slew_max])}] }
    }
    set aim $trunk_aim
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set aim $leaf_aim }
    }
    # a slow edge into the driver is split on its own net first
    if {$upstream > $trunk_aim} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $aim} { lappend loads [list $net $driver $iterm $slew] }
    }
  }
  if {![llength $loads]} { return 0 }
  top_free_grid
  set added 0
  foreach entry $loads {
    lassign $entry net driver iterm slew
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set path [top_free_path [expr {([$from xMin] + [$from xMax]) / 2}] [expr {([$from yMin] + [$from yMax]) / 2}] \
                [expr {([$to xMin] + [$to xMax]) / 2}] [expr {([$to yMin] + [$to yMax]) / 2}]]
    set length [top_path_length $path]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # A way round the macros much longer than the straight line is left
    # alone: the wire may cross a tile on the top layers, and buffers round
    # the tile would delay the load's clock by more than the wire that they
    # save.
    set straight [top_path_length [list [lindex $path 0] [list [expr {([$to xMin] + [$to xMax]) / 2}] [expr {([$to yMin] + [$to yMax]) / 2}]]]]
    if {$length > $::clock_split_detour * $straight} {
      puts [format "clock split: %s at %.1f ps, %.1f um from its driver round the macros, %.1f um straight, left alone" \
        $name $slew [um $length] [um $straight]]
      continue
    }
    if {$length < $::clock_split_least * $dbu} {
      puts [format "clock split: %s at %.1f ps, %.1f um from its driver, left to sizing" $name $slew [um $length]]
      continue
    }
    set pieces [expr {max(2, int(ceil($length / double($::clock_split_span * $dbu))))}]
    $iterm disconnect
    set source $net
    set places {}
    for {set piece 1} {$piece < $pieces} {incr piece} {
      lassign [top_path_point $path [expr {$length * $piece / $pieces}]] x y
      # names of an earlier split, at the tree, are passed over
      set index [incr ::clock_split_buffers]
      while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
        set index [incr ::clock_split_buffers]
      }
      set buffer [odb::dbInst_create $block [$db findMaster $::clock_split_buffer] clkbuf_split_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_split_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      set source $output
      lappend places [format "%.1f %.1f" [um $x] [um $y]]
      incr added
    }
    $iterm connect $source
    puts [format "clock split: %s at %.1f ps, %.1f um from its driver, %d %s at %s" \
      $name $slew [um $length] [expr {$pieces - 1}] $::clock_split_buffer [join $places ", "]]
  }
  return $added
}
