# Floorplan and scan check

# Reads a placed DEF and the flow settings of its level, prints one line an
# item and exits non-zero on any miss.
source flow/common/kit.tcl
source $::env(CHECK_CONFIG)
if {![info exists check_macro_lefs]} { set check_macro_lefs {} }
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $check_macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
puts "floorplan check of $::env(CHECK_DEF) against $::env(CHECK_CONFIG)"

# print one item and count a miss
proc item {name ok detail} {
  puts [format "  %-6s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} { incr ::misses }
}

proc um {value} { expr {double($value) / $::dbu} }

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc is_filler_or_tap {master} { expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}} }

# utilization of the core by cells, taps and macros
proc check_utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set pct [expr {100.0 * $area / ([um [$::core dx]] * [um [$::core dy]])}]
  lassign $::check_utilization_pct low high
  item utilization [expr {$pct >= $low && $pct <= $high}] [format "%.1f%% (allowed %s to %s%%)" $pct $low $high]
}

# shape of the core
proc check_aspect {} {
  set aspect [expr {[um [$::core dx]] / [um [$::core dy]]}]
  set ok [expr {abs($aspect - $::core_aspect) <= $::check_aspect_tolerance}]
  item aspect $ok [format "%.3f (target %.2f within %.2f)" $aspect $::core_aspect $::check_aspect_tolerance]
}

# die height that stacks on the parent's step with a channel in bounds
proc check_stack {} {
  lassign $::stack_channel least most
  set height [um [$::die dy]]
  set channel [expr {floor(($height + $most) / $::stack_step + 1e-9) * $::stack_step - $height}]
  item stacking [expr {$channel >= $least - 1e-9}] [format "die %.3f um high, %.2f um channel on a %.2f um step (%s to %s)" $height $channel $::stack_step $least $most]
}

# every cell in the core and out of the keep-outs
proc check_keepouts {} {
  set outside 0
  set inside_keepout 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$::core xMin] || [$box yMin] < [$::core yMin] || [$box xMax] > [$::core xMax] || [$box yMax] > [$::core yMax]} {
      incr outside
    }
    foreach keepout $::keepouts {
      lassign [lmap value $keepout { expr {round($value * $::dbu)} }] x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr inside_keepout }
    }
  }
  item core_bounds [expr {$outside == 0}] "$outside cells outside the core"
  item keepouts [expr {$inside_keepout == 0}] "$inside_keepout cells in [llength $::keepouts] keep-outs"
}

# signal pins on their side and layer, grouped in order, clock central
proc check_pins {} {
  set wrong_side {}
  set wrong_layer {}
  set where {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      switch $::pin_side {
        east { set on_side [expr {[$box xMax] == [$::die xMax]}] }
        west { set on_side [expr {[$box xMin] == [$::die xMin]}] }
        north { set on_side [expr {[$box yMax] == [$::die yMax]}] }
        south { set on_side [expr {[$box yMin] == [$::die yMin]}] }
      }
      if {!$on_side} { lappend wrong_side $name }
      if {$layer ne $::pin_layer} { lappend wrong_layer "$name:$layer" }
      set along [expr {$::pin_side in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict set where $name $along
    }
  }
  item pin_side [expr {![llength $wrong_side]}] "[dict size $where] pins, [llength $wrong_side] off the $::pin_side edge [lrange $wrong_side 0 4]"
  item pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $::pin_layer [lrange $wrong_layer 0 4]"

  # groups follow one another along the edge
  set previous -1
  set order_ok 1
  set spans {}
  foreach line [split [string trim $::pin_groups] \n] {
    set positions {}
    dict for {name along} $where {
      foreach pattern $line { if {[string match $pattern $name]} { lappend positions $along; break } }
    }
    if {![llength $positions]} { set order_ok 0; lappend spans "[lindex $line 0]:none"; continue }
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    if {$low <= $previous} { set order_ok 0 }
    set previous $high
    lappend spans [format "%s %.1f-%.1f" [lindex $line 0] [um $low] [um $high]]
  }
  item pin_order $order_ok [join $spans ", "]

  # clock in the middle tenth of the edge
  set length [expr {$::pin_side in {east west} ? [$::die dy] : [$::die dx]}]
  set start [expr {$::pin_side in {east west} ? [$::die yMin] : [$::die xMin]}]
  set clock_ok 0
  set clock_at none
  if {[dict exists $where $::pin_clock]} {
    set offset [expr {([dict get $where $::pin_clock] - $start) / double($length) - 0.5}]
    set clock_ok [expr {abs($offset) <= 0.05}]
    set clock_at [format "%.1f um, %.1f%% of the edge from its middle" [um [dict get $where $::pin_clock]] [expr {100 * $offset}]]
  }
  item clock_pin $clock_ok $clock_at
}

# supply pins on the top supply layer
proc check_supply_pins {} {
  foreach net {VDD VSS} {
    set term [$::block findBTerm $net]
    set layers {}
    if {$term ne "NULL"} {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    item supply_pin_$net [expr {$layers eq [list $::supply_pin_layer]}] "pins on [expr {[llength $layers] ? $layers : {nothing}}]"
  }
}

# no wire, pin or strap above the top layer
proc check_layers {} {
  set limit [[$::tech findLayer $::signal_top_layer] getRoutingLevel]
  set above 0
  foreach net [$::block getNets] {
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
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr above }
      }
    }
  }
  item routing_layers [expr {$above == 0}] "$above shapes above $::signal_top_layer"
}

# list the routed segments of a net as {layer x0 y0 x1 y1}
# The database gives a routed wire to Tcl only through its decoder, which
# walks each path point by point. Vias are left out.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set shapes {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $starts} {
      set last {}
    } elseif {$op in $points} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        lassign $last last_x last_y
        lappend shapes [list [$decoder getLayer] [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                          [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    }
  }
  return $shapes
}

# share of SLVT cells, taps and fillers left out
proc check_vt_mix {} {
  set cells 0
  set fast 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[is_filler_or_tap $master] || [$master isBlock]} continue
    incr cells
    if {[string match *$::kit_fast_vt_suffix [$master getName]]} { incr fast }
  }
  set pct [expr {$cells ? 100.0 * $fast / $cells : 0.0}]
  item vt_mix [expr {$pct <= $::check_slvt_max_pct}] [format "%.1f%% SLVT of %d cells (at most %s%%)" $pct $cells $::check_slvt_max_pct]
}

# macros only in the allowed orientations
proc check_macros {} {
  set wrong {}
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    if {[$inst getOrient] ni $::macro_orientations} { lappend wrong "[$inst getName]:[$inst getOrient]" }
  }
  item macro_orientation [expr {![llength $wrong]}] "$count macros, [llength $wrong] turned [lrange $wrong 0 4]"
}

# every flop a scan flop, every scan flop enabled and on a chain
proc check_scan {} {
  set plain {}
  set scan_flops {}
  set disabled 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![is_scan_flop $inst]} { lappend plain [$inst getName]; continue }
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr disabled }
  }
  item scan_flops [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"
  item scan_enable [expr {$disabled == 0}] "$disabled scan flops without a scan enable"

  # walk each chain from its input port to its output port
  set on_chain 0
  set chains_ok 1
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set head [$::block findBTerm "scan_in\[$chain\]"]
    set tail "scan_out\[$chain\]"
    set net [expr {$head eq "NULL" ? "NULL" : [$head getNet]}]
    set length 0
    set seen {}
    while 1 {
      set next [chain_step $net]
      if {[llength $next] != 1} { set chains_ok 0; lappend lengths "$chain:broken after $length"; break }
      set next [lindex $next 0]
      if {$next eq $tail} { lappend lengths "$chain:$length"; break }
      if {[dict exists $seen $next]} { set chains_ok 0; lappend lengths "$chain:loop"; break }
      dict set seen $next 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    incr on_chain $length
  }
  set all_on [expr {$on_chain == [llength $scan_flops]}]
  item scan_chains [expr {$chains_ok && $all_on}] "[join $lengths {, }], $on_chain of [llength $scan_flops] flops on chains"
}

# the scan flops or output port that a net feeds, through buffers and inverters
proc chain_step {net} {
  if {$net eq "NULL"} { return {} }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} { lappend found [$term getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $inst; continue }
      if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

foreach check $check_items { $check }
if {$misses} {
  puts "floorplan check: $misses item(s) missed"
  exit 1
}
puts "floorplan check: every item met"
