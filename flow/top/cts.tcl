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

# give each memory a clock buffer of its own beside the nearest leaf
# The buffer stands beside the driver of the leaf of the memory's own clock
# tree that is nearest the memory's clock pin, and is fed from the net
# above that leaf, so the memory is clocked with the leaf's registers. The
# wire to the memory and its pin load no register's clock, which would
# otherwise slow the leaf's edges past the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
set added 0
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
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { stage_fail "no leaf of [$source getName] for the clock pin of $name" }
  set parent [[$best_driver findITerm A] getNet]
  incr added
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_memory_$added]
  $buffer setLocation {*}[$best_driver getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s clocked from %s through its own buffer beside leaf %s, %.1f um away" \
    $name [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# time with the tree
# The constraints are read again once the tree stands, which moves every
# port budget to the registers' mean clock arrival.
set ::clock_tree_built 1
stage_read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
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
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set report [open $out/memory_clocks.txt w]
foreach corner {ss ff} {
  set arrivals [lmap pin $register_pins { set time [rise_arrival $pin $corner]; expr {$time eq "" ? [continue] : $time} }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%s: registers' mean clock arrival %.1f ps over %d pins" $corner $mean [llength $arrivals]]
  dict for {name source} $memory_clocks {
    set time [rise_arrival [get_pins $name/$sram_clock_pin] $corner]
    puts $report [format "%s: %s %.1f ps (%+.1f)" $corner $name $time [expr {$time - $mean}]]
  }
}
close $report
puts [exec cat $out/memory_clocks.txt]

stage_write $out cts
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
