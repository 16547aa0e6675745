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
