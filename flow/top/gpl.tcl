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
# The walk goes back through buffers and inverters, since a toggle leaves
# its SDFH flop on QN and often meets an inverter before the next stage.
proc is_crossing_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] && ![$master isBlock]} { return [expr {[clock_of $driver] ne $clock}] }
      if {[regexp {^(BUF|INV)} [$master getName]]} { set next [[$driver findITerm A] getNet] }
    }
    set net $next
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
# Every chain ends at its scan_out port, so it must not end on the first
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

# find the cell that drives a net, through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# measure the distance between an instance and a place, in database units
proc distance_to {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# stitch the chains
# Each chain's own flops go between whatever drove its scan_out port and the
# port: the last tile on the chain, or else a tie, which is removed together
# with its buffer and then gives way to the scan_in port. Every tile keeps
# the scan inputs that the RTL gives it, so equivalence compares the tiles'
# pins unchanged. SDFH has only QN, so each flop passes its data on
# inverted.
set report [open $out/chains.txt w]
dict for {chain flops} $segments {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set old [$tail getNet]
  set source [expr {$old eq "NULL" ? "" : [source_of $old]}]
  set tiled [expr {$source ne "" && [[$source getMaster] isBlock]}]

  # turn the segment round if that brings its ends nearer to what they meet
  if {$tiled && [llength $flops] > 1} {
    lassign [$source getLocation] source_x source_y
    set port_box [$tail getBBox]
    set port_x [$port_box xMin]
    set port_y [$port_box yMin]
    set forward [expr {[distance_to [lindex $flops 0] $source_x $source_y] + [distance_to [lindex $flops end] $port_x $port_y]}]
    set backward [expr {[distance_to [lindex $flops end] $source_x $source_y] + [distance_to [lindex $flops 0] $port_x $port_y]}]
    if {$backward < $forward} { set flops [lreverse $flops] }
  }

  # end the chain on a flop that is no synchronizer's first stage
  # A first stage that feeds scan_out feeds more than its second stage,
  # which the crossing check refuses. The nearest flop before it that is no
  # first stage moves to the end.
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![is_crossing_stage $flop [clock_of $flop]]} break
  }
  if {$index < 0} { stage_fail "scan chain $chain holds first stages of synchronizers alone" }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  # find the net that the segment starts on
  # A net that kept the port's name is renamed, so that no net but the
  # port's own bears it.
  $tail disconnect
  if {$tiled} {
    if {[$old getName] eq [$tail getName]} { $old rename "scan_chain_${chain}_tiles" }
    set net $old
    set starts "[$source getName]"
  } else {
    if {$old ne "NULL"} { remove_dead_net $old }
    set net [$head getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
      $head connect $net
    }
    set starts "scan_in\[$chain\]"
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
    }
    set net [$output getNet]
    puts $report "$chain [$flop getName]"
  }
  $tail connect $net
  puts "scan: chain $chain holds [llength $flops] top flops behind $starts"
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
