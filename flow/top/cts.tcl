# Top clock tree

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

top_read_corners
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
top_set_wires
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# take the memories' clock pins off their nets
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm $sram_clock_pin]
  dict set memory_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}
puts "cts: [dict size $memory_clocks] memory clock pins taken off for the tree"

# build the trees of clk and ring_clk
# The tiles' clock pins are sinks whose insertion delay comes from the
# clock tree paths of the tile's timing model, so that top registers that
# face tile ports are balanced against the tile's own registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# list the leaf nets of a clock net's tree
# A leaf drives register clock pins, and is reached from the net through
# buffers and an even number of inverters. The walk stops at clock gates,
# so a memory stays behind the gate that it had.
proc clock_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock]} continue
      if {[string match SDF* $name] || [string match DFF* $name]} { incr registers; continue }
      if {![regexp {^(BUF|INV)} $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $name]}]]
        }
      }
    }
    if {$registers && !$inverted} { lappend leaves $current }
  }
  return $leaves
}

# find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# time the tree without the memories
# The constraints are read again once the tree stands, which moves every
# port budget to the registers' mean clock arrival.
set ::clock_tree_built 1
stage_read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# report the mean of a pin's early and late rising arrival at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}
proc mean_register_arrival {corner} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    set time [rise_arrival $pin $corner]
    if {$time ne ""} { lappend arrivals $time }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_mean_ff [mean_register_arrival ff]
set memory_aim [expr {$register_mean_ff - $sram_clock_lead}]
puts [format "cts: registers' mean clock arrival %.1f ps at FF, memories aimed at %.1f ps or earlier" \
  $register_mean_ff $memory_aim]

# list the nets from a leaf's parent up to the root of its tree
# Only nets that a buffer drives are taken, so a memory stays behind the
# clock gate that it had, keeps the polarity of its leaf, and never loads a
# gate's output with a long wire.
proc tree_ancestors {leaf} {
  set nets {}
  set driver [net_driver $leaf]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set above [net_driver $net]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
    lappend nets $net
    set driver $above
  }
  if {![llength $nets]} { lappend nets $leaf }
  return $nets
}

# find the point of a net nearest to a location
proc nearest_point {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
  }
  return $best
}

# build a memory's clock branch from a tree net to its clock pin
# The branch starts with a buffer at the nearest point of the net, so that
# the tree net carries no long stub that would slow its registers' clocks,
# and has a repeater every sram_clock_span on the way to the pin.
proc build_memory_branch {name source} {
  global block db dbu sram_clock_pin sram_clock_buffer sram_clock_span branch_cells
  set pin [[$block findInst $name] findITerm $sram_clock_pin]
  $pin disconnect
  if {[dict exists $branch_cells $name]} {
    lassign [dict get $branch_cells $name] cells nets
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_point $source $pin_x $pin_y] start_x start_y distance
  set stages [expr {max(1, int(ceil($distance / double($sram_clock_span * $dbu))))}]
  set cells {}
  set nets {}
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$start_x + ($pin_x - $start_x) * ($stage - 1) / $stages}]
    set y [expr {$start_y + ($pin_y - $start_y) * ($stage - 1) / $stages}]
    set index [incr ::memory_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_memory_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_memory_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend cells $buffer
    lappend nets $output
    set net $output
  }
  $pin connect $net
  dict set branch_cells $name [list $cells $nets]
  return [list $stages [expr {$distance / double($dbu)}]]
}

# hang each memory on the registers' tree ahead of the registers
# Each memory starts from the net above the leaf nearest its clock pin and
# climbs the tree one buffer at a time until its clock arrives at FF at
# least sram_clock_lead before the registers' mean. Its inputs then meet
# hold with few buffers (Specification, Clock trees).
set dbu [$block getDbUnitsPerMicron]
set memory_buffers 0
set branch_cells {}
set report [open $out/memory_clocks.txt w]
dict for {name source} $memory_clocks {
  set pin [[$block findInst $name] findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [clock_leaves $source] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { stage_fail "no leaf of [$source getName] for the clock pin of $name" }
  set level 0
  foreach net [tree_ancestors $best] {
    incr level
    lassign [build_memory_branch $name $net] stages length
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins $name/$sram_clock_pin] ff]
    set line [format "cts: %s from %s, %d up from leaf %s, %d buffers over %.1f um, %.1f ps at FF (%+.1f)" \
      $name [$net getName] $level [$best getName] $stages $length $arrival [expr {$arrival - $register_mean_ff}]]
    puts $line
    if {$arrival <= $memory_aim} break
  }
  puts $report $line
  if {$arrival > $memory_aim} {
    puts [format "cts: %s stays %.1f ps behind its aim at the root of its tree" $name [expr {$arrival - $memory_aim}]]
  }
}
close $report
global_connect

# size the tree's buffers for the clock-path limit
# Buffers whose loads see a slew over their aim at SS are made larger, one
# size a round. The trunk's aim lies well below the constraints' limit,
# because routed trunk wires read up to 1.4 times slower than their estimate.
top_repair_clock_slew $clock_trunk_slew_aim $clock_leaf_slew_aim 4 {estimate_parasitics -placement}
estimate_parasitics -placement
top_write_report $out/skew_before_repair.txt {report_clock_skew -digits 1}

# repair setup at SS in functional mode
repair_timing -setup -setup_margin $cts_setup_margin

# repair hold at FF, the scan paths included
# The scan enable is freed so that the shift paths get their hold repair,
# as in placement.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
top_buffer_bare_inputs

# legalize
detailed_placement
check_placement -verbose
stage_check_supplies

# report timing in functional mode
estimate_parasitics -placement
stage_check_constraints
stage_report $out $target_setup_slack
top_write_report $out/skew.txt {report_clock_skew -digits 1}
top_write_report $out/latency.txt {report_clock_latency -digits 1}

# report each memory's clock arrival against the registers' mean
set report [open $out/memory_clocks.txt a]
foreach corner {ss ff} {
  set mean [mean_register_arrival $corner]
  puts $report [format "%s: registers' mean clock arrival %.1f ps" $corner $mean]
  dict for {name source} $memory_clocks {
    set time [rise_arrival [get_pins $name/$sram_clock_pin] $corner]
    puts $report [format "%s: %s %.1f ps (%+.1f)" $corner $name $time [expr {$time - $mean}]]
  }
}
close $report
puts [exec cat $out/memory_clocks.txt]

stage_write $out cts
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
