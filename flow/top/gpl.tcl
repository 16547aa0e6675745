# Top global placement

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
top_set_wires
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# free the scan enable
# The flow times scan_en as a plain input so that its buffer tree is built
# and the scan paths get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable_port]

# place
global_placement -timing_driven -density $place_density

# pull cells out of the notch
# Timing-driven placement puts the buffers that it adds on their nets' paths,
# which can cross the notch. Each such cell goes to the nearer of the
# notch's west and south edges, and detailed placement legalizes it later.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set pulled 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
    $inst setLocation [expr {$notch_x - [$box dx]}] $y
  } else {
    $inst setLocation $x [expr {$notch_y - [$box dy]}]
  }
  incr pulled
}
puts "gpl: $pulled cells pulled out of the notch"

# find the clock port behind a flop's clock pin, through buffers and gates
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return "" }
  set net [$pin getNet]
  while {$net ne "NULL"} {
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

# tell whether a flop samples a flop of another clock
proc is_crossing_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isSequential] && ![$master isBlock] && [clock_of $driver] ne $clock} { return 1 }
  }
  return 0
}

# find the tile that a net reaches through buffers
proc first_tile {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { return $inst }
      foreach output [$inst getITerms] { if {[$output isOutputSignal]} { set next [$output getNet] } }
    }
    set net $next
  }
  return ""
}

# tell whether a net reaches a pin of a macro, through buffers and inverters
proc drives_macro {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { return 1 }
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return 0
}

# order the scan flops of each clock in strips
# The top's flops sit in clusters across a wide die, so they are walked in
# north-south strips of scan_strip_width, up one strip and down the next,
# which leaves few long hops between clusters.
set strip [expr {$scan_strip_width * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_of $inst]
  lassign [$inst getLocation] x y
  set column [expr {int($x / $strip)}]
  dict lappend keyed $clock [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
dict for {clock entries} $keyed {
  dict set walks $clock [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] { lindex $entry 2 }]
  puts "scan: [llength [dict get $walks $clock]] scan flops on $clock"
}
if {[lsort [dict keys $walks]] ne [lsort [dict keys $scan_chain_clocks]]} {
  stage_fail "scan flops are clocked by [dict keys $walks], not by [dict keys $scan_chain_clocks]"
}

# cut each clock's walk into its chains
# A chain on ring_clk ends at its port, so it must not end on the first
# stage of a synchronizer: such a flop is moved one place up the walk.
set segments {}
dict for {clock chains} $scan_chain_clocks {
  set walk [dict get $walks $clock]
  set length [expr {([llength $walk] + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    set flops [lrange $walk 0 [expr {$length - 1}]]
    set walk [lrange $walk $length end]
    if {[llength $flops] > 1 && [is_crossing_stage [lindex $flops end] $clock]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    dict set segments $chain $flops
  }
}

# remove a net that nothing reads, with the cells that drove it
# The tie of an unused scan output may reach its port through a buffer.
# Both go, back to the tie, so that no cell is left driving a net that
# bears the port's name.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_net $input }
}

# stitch the chains
# Each chain's own flops go between its scan_in port and whatever that port
# drove: the first tile on the chain, or else the scan_out port, whose tie
# cell is removed. SDFH has only QN, so each flop passes its data on
# inverted.
set report [open $out/chains.txt w]
dict for {chain flops} $segments {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set head_net [$head getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $head connect $head_net
  }
  set sinks [lmap iterm [$head_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

  # turn the segment round if that brings its end nearer to the tile it feeds
  set tile [first_tile $head_net]
  if {$tile ne "" && [llength $flops] > 1} {
    set box [$tile getBBox]
    set tile_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tile_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance {}
    foreach flop [list [lindex $flops 0] [lindex $flops end]] {
      lassign [$flop getLocation] x y
      lappend distance [expr {abs($x - $tile_x) + abs($y - $tile_y)}]
    }
    if {[lindex $distance 0] < [lindex $distance 1]} { set flops [lreverse $flops] }
  }
  # end the segment on a flop that drives no macro
  # A tile's scan input on the net of one of its data inputs would give the
  # tile's timing model two pins that switch as one.
  if {$tile ne ""} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      set output [[lindex $flops $index] findITerm QN]
      if {[$output getNet] eq "NULL" || ![drives_macro [$output getNet]]} break
    }
    if {$index < 0} { stage_fail "every flop of chain $chain drives a macro" }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  set net $head_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
    }
    set net [$output getNet]
    puts $report "$chain [$flop getName]"
  }
  if {[llength $sinks]} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    set ends "[llength $sinks] pin(s) of [[[lindex $sinks 0] getInst] getName]"
  } else {
    set old [$tail getNet]
    $tail disconnect
    if {$old ne "NULL"} { remove_dead_net $old }
    $tail connect $net
    set ends "scan_out\[$chain\]"
  }
  puts "scan: chain $chain holds [llength $flops] top flops ahead of $ends"
}
close $report

# check constraints, supplies and macros
stage_check_constraints
stage_check_supplies
stage_check_macros $macro_orientations

# report timing in functional mode
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
stage_check_constraints
stage_report $out $target_setup_slack

stage_write $out gpl
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v

# check the constraints of the other modes
# Each file replaces the clocks, case analysis and port delays of the one
# before, once the checkpoint is written.
foreach sdc $::env(STAGE_MODE_SDCS) {
  stage_read_sdc $sdc
  stage_check_constraints
}
