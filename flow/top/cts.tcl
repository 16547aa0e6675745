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

# estimate wires as extraction will read them
# With the rules loaded the placed estimates foretell the extracted clock
# latencies. Without them the tree's long-wire stages read up to 25 ps
# slower than extracted at FF, and hold repair padded the registers on
# those branches for skew that the routed tree does not have.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# take the memories' clock pins off their nets
# A memory behind a clock gate of its own keeps its gate, and the gate's
# clock pin is taken off instead, so that the branch ends at the gate.
set memory_clocks {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne "" && [llength [$net getITerms]] == 2} {
    $gate swapMaster [$db findMaster $memory_gate_master]
    set pin [$gate findITerm $clock_gate_clock_pin]
    set net [$pin getNet]
  }
  dict set memory_clocks [$inst getName] $net
  dict set memory_pins [$inst getName] $pin
  $pin disconnect
}
puts "cts: [dict size $memory_clocks] memory clock pins taken off for the tree"

# build the trees of clk and ring_clk
# The tiles' clock pins are sinks whose insertion delay comes from the
# clock tree paths of the tile's timing model, so that top registers that
# face tile ports are balanced against the tile's own registers.
# The tree is built for balance alone. Built to spend skew on the data paths,
# it clocked the register file's request and table registers up to 15 ps
# before the registers' mean and the input stage up to 10 ps after it, and
# hold repair then put 3,828 buffers into the top, some of them on the worst
# setup path.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[pnr_clock_tree_options $cts_max_skew $cts_untimed]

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

# hang each clock gate from a tree net near it
# The tree builder clusters a gate's clock pin with other sinks by distance
# alone, and fed the result gate of tile 0 from a leaf 143 um away on the
# far side of the tile, whose wire read 76 to 86 ps of slew at SS once
# routed, over the 75 ps limit. The leaves near the gate clock it some 29 ps
# later, since the builder feeds a gate early by the gate's own delay. A
# gate whose driver stands farther than gate_clock_reach is moved to the
# net of its tree that passes nearest to it, among the nets whose clock
# arrives at FF within gate_clock_window of the gate's own, so that its
# registers keep their clock arrival. Memory gates, whose clock pins are
# off, are hung later.
proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}
proc tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set driver [net_driver $current]
    if {!$inverted && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} { lappend nets $current }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV)} $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $name]}]]
        }
      }
    }
  }
  return $nets
}
set gate_dbu [$block getDbUnitsPerMicron]
set clock_nets {}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm $clock_gate_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] x y
  set present_distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$present_distance <= $gate_clock_reach * $gate_dbu} continue
  set root [tree_root $net]
  if {![dict exists $clock_nets [$root getName]]} { dict set clock_nets [$root getName] [tree_nets $root] }
  set present [rise_arrival [get_pins [$inst getName]/$clock_gate_clock_pin] ff]
  set best ""
  foreach candidate [dict get $clock_nets [$root getName]] {
    if {$candidate eq $net} continue
    foreach iterm [$candidate getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance >= $present_distance || ($best ne "" && $distance >= [lindex $best 1])} continue
      set time [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] ff]
      if {$time eq "" || abs($time - $present) > $gate_clock_window} continue
      set best [list $candidate $distance $time]
    }
  }
  if {$best eq ""} {
    puts [format "cts: gate %s stays %.1f um from %s, no net nearer within %.1f ps" [$inst getName] \
      [expr {$present_distance / double($gate_dbu)}] [$driver getName] $gate_clock_window]
    continue
  }
  lassign $best candidate distance time
  $pin disconnect
  $pin connect $candidate
  puts [format "cts: gate %s moved from %s, %.1f um away, to %s, %.1f um away, %+.1f ps at FF" [$inst getName] \
    [$net getName] [expr {$present_distance / double($gate_dbu)}] [$candidate getName] [expr {$distance / double($gate_dbu)}] \
    [expr {$time - $present}]]
  incr moved_gates
}
puts "cts: $moved_gates clock gates hung from a nearer tree net"
estimate_parasitics -placement

# build a clock branch from a tree net to a group of clock pins
# The branch starts with a buffer at the nearest point of the net, so that
# the tree net carries no long stub that would slow its registers' clocks,
# and has a repeater every sram_clock_span on the way to the pins' centre.
# The way runs over free points, along the channels round the tiles and
# memories: laid on a straight line, a branch to a capture memory crossed
# an east-arm tile, legalization moved its buffers to the tile's edges, and
# the hop between them, 104 um, gave the next buffer 84.3 ps of slew at SS
# in run release-3. Extra buffers at the way's end delay the branch. A
# branch built before for the same key is taken down first.
proc build_clock_branch {key pins source buffer_master {extra 0}} {
  global block db dbu sram_clock_span branch_cells
  foreach pin $pins { $pin disconnect }
  if {[dict exists $branch_cells $key]} {
    lassign [dict get $branch_cells $key] cells nets
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }
  }
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  lassign [nearest_point $source $pin_x $pin_y] start_x start_y
  set path [top_free_path $start_x $start_y $pin_x $pin_y]
  set distance [top_path_length $path]
  set stages [expr {max(1, int(ceil($distance / double($sram_clock_span * $dbu))))}]
  set cells {}
  set nets {}
  set net $source
  for {set stage 1} {$stage <= $stages + $extra} {incr stage} {
    set step [expr {min($stage - 1, $stages)}]
    lassign [top_path_point $path [expr {$distance * $step / $stages}]] x y
    set index [incr ::branch_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] clkbuf_branch_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_branch_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend cells $buffer
    lappend nets $output
    set net $output
  }
  foreach pin $pins { $pin connect $net }
  dict set branch_cells $key [list $cells $nets]
  return [list $stages [expr {$distance / double($dbu)}]]
}

# report the latest rising arrival at FF among a group of clock pins
proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set time [rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] ff]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  return $latest
}

# find the earliest clock arrival at SS over a list of pins
proc earliest_arrival_ss {pins} {
  set earliest ""
  foreach pin $pins {
    set time [rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] ss]
    if {$earliest eq "" || $time < $earliest} { set earliest $time }
  }
  return $earliest
}

# hang each memory on the registers' tree ahead of the registers
# Each memory starts from the net above the leaf nearest its clock pin and
# climbs the tree one buffer at a time until its clock arrives at FF at
# least sram_clock_lead before the registers' mean. Its inputs then meet
# hold with few buffers (Specification, Clock trees). A step up the tree
# that lands more than sram_clock_window earlier gets buffers at the end of
# the branch, so that the registers fed by the memory's outputs need no
# hold buffers for the surplus.
set dbu [$block getDbUnitsPerMicron]
top_free_grid
set branch_buffers 0
set branch_cells {}
set report [open $out/memory_clocks.txt w]
dict for {name source} $memory_clocks {
  set pin [dict get $memory_pins $name]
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
  set earliest ""
  foreach net [tree_ancestors $best] {
    incr level
    set extra 0
    while 1 {
      lassign [build_clock_branch $name [list $pin] $net $sram_clock_buffer $extra] stages length
      estimate_parasitics -placement
      set arrival [rise_arrival [get_pins $name/$sram_clock_pin] ff]
      if {$arrival > $memory_aim || $arrival >= $memory_aim - $sram_clock_window || $extra >= 6} break
      incr extra
    }
    set line [format "cts: %s from %s, %d up from leaf %s, %d buffers over %.1f um, %.1f ps at FF (%+.1f)" \
      $name [$net getName] $level [$best getName] [expr {$stages + $extra}] $length $arrival [expr {$arrival - $register_mean_ff}]]
    puts $line
    if {$arrival <= $memory_aim} break
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $net $extra $line] }
  }

  # hang a memory that no net brings to its aim on the earliest branch found
  if {$arrival > $memory_aim} {
    lassign $earliest arrival net extra line
    build_clock_branch $name [list $pin] $net $sram_clock_buffer $extra
    estimate_parasitics -placement
    puts [format "cts: %s stays %.1f ps behind its aim, hung from %s" $name [expr {$arrival - $memory_aim}] [$net getName]]
  }
  puts $report $line
}
close $report

# hang the sample inputs' registers on early taps
# Their minimum input delay of 0 counts from a register at the mean clock
# arrival, whose early clock meets the late clock of the capturing register
# with no common path to credit. A register clocked at the mean then needs
# some 45 ps of data delay behind its port at FF. The registers of each
# leaf are moved onto a buffer of their own, fed from a net higher in the
# tree, until they are clocked port_register_lead ahead of the mean at FF.
# Where a step up the tree lands more than port_register_window earlier,
# buffers are added to the branch, since the registers that the port
# registers feed stay at the mean and would need hold buffers instead.
# Buffers are added as well while the branch arrives more than
# port_skew_aim_ss ahead of the mean at SS, where sign-off holds the
# registers on port paths within 47 ps of it.
set port_groups {}
set port_pins [expr {$port_register_taps ? [get_fanout -from [get_ports $port_register_ports] -endpoints_only -flat] : {}}]
foreach pin $port_pins {
  if {[get_property $pin is_port]} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend port_groups [[$clock_pin getNet] getName] $clock_pin
}
set port_aim [expr {$register_mean_ff - $port_register_lead}]
set register_mean_ss [mean_register_arrival ss]
set port_floor_ss [expr {$register_mean_ss - $port_skew_aim_ss}]
set report [open $out/port_clocks.txt w]
dict for {leaf_name pins} $port_groups {
  set leaf [$block findNet $leaf_name]
  set driver [net_driver $leaf]
  set level 0
  set line "cts: port registers of $leaf_name stay on their leaf"
  foreach net [tree_ancestors $leaf] {
    incr level
    if {$level == 1} continue
    set extra 0
    while 1 {
      build_clock_branch $leaf_name [lsort -unique $pins] $net $port_clock_buffer $extra
      estimate_parasitics -placement
      set arrival [latest_arrival $pins]
      set arrival_ss [earliest_arrival_ss $pins]
      if {$extra >= 8} break
      if {$arrival_ss >= $port_floor_ss && ($arrival > $port_aim || $arrival >= $port_aim - $port_register_window)} break
      incr extra
    }
    set line [format "cts: %d port registers of %s from %s, %d up, %d more buffers, %.1f ps at FF (%+.1f), %.1f ps at SS (%+.1f)" \
      [llength $pins] $leaf_name [$net getName] $level $extra $arrival [expr {$arrival - $register_mean_ff}] \
      $arrival_ss [expr {$arrival_ss - $register_mean_ss}]]
    if {$arrival <= $port_aim} break
  }
  puts $line
  puts $report $line

  # remove a leaf buffer left without loads
  if {![llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}
close $report

# delay each tile's clock by one buffer
# The tree builder balances a tile's clock pin with the latest register of
# the tile's timing model (its max_clock_tree_path), while the tile's
# registers' mean lies about 10 ps before that (11.7 ps at SS and 10.3 ps at
# FF in run release-2). One buffer at the pin brings the tile's registers
# to the mean of the top's own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst findITerm $tile_clock_pin]
  set net [$pin getNet]
  set box [$pin getBBox]
  set index [incr ::branch_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $tile_clock_buffer] clkbuf_branch_$index]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_branch_$index]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
}
puts "cts: each tile's clock delayed by one $tile_clock_buffer"

# clock each reset leaf from the leaf of its registers
# A reset leaf register feeds up to 24 registers through their reset gates,
# and the tree clocks it wherever it was placed. Clocked up to 50 ps before
# its registers at FF, it took hold buffers at their data pins, on the same
# wires as the table check's decisions, which cost the worst setup path at
# SS about 100 ps. Each leaf register is moved onto the ungated tree net that
# clocks most of its registers, or that feeds the gate in front of them, and
# placed at the centre of those registers, so that its clock wire stays short.
# The walk climbs the tree through buffers and gates to its root, and takes
# the net just above the highest gate, or the register's own net where no
# gate stands above it. Stopped at the first buffer, it took the leaf of a
# gate's own subtree in trial slew-10, and sign-off's equivalence found nine
# reset leaf registers clocked behind a gate (run release-4).
proc ungated_clock_net {pin} {
  set net [$pin getNet]
  set ungated $net
  set driver [net_driver $net]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      set ungated $net
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
  }
  return $ungated
}
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match *u_reset_fanout.leaf_q* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set counts {}
  set places {}
  foreach end [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -flat] {
    set register [$block findInst [get_full_name [get_cells -of_objects $end]]]
    if {$register eq "NULL" || ![string match SDF* [[$register getMaster] getName]]} continue
    set net [ungated_clock_net [$register findITerm CLK]]
    if {$net eq ""} continue
    dict incr counts [$net getName]
    dict lappend places [$net getName] [$register getLocation]
  }
  if {![dict size $counts]} continue
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  if {$best eq [[$clock_pin getNet] getName]} continue
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  set points [dict get $places $best]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  $inst setLocation $x $y
  incr moved_leaves
}
puts "cts: $moved_leaves reset leaf registers clocked from the leaf of their registers"

# remove the tree's buffers that the moves left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
global_connect

# list the registers' clock pins behind a clock gate, through the tree's buffers
proc gated_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $name]} {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  return $pins
}

# size the tree's buffers for the clock-path limit
# Buffers whose loads see a slew over their aim at SS are made larger, one
# size a round. The trunk's aim lies well below the constraints' limit,
# because routed trunk wires read up to 1.4 times slower than their estimate.
top_repair_clock_slew $clock_trunk_slew_aim $clock_leaf_slew_aim 4 {estimate_parasitics -placement}
estimate_parasitics -placement
top_write_report $out/skew_before_repair.txt {report_clock_skew -digits 1}

# order each scan chain against the tree's arrivals
# The chains were stitched by place before the tree, so a flop's scan input
# often comes from a flop on another leaf clocked earlier, which the hold
# repair then pads. The top flops of each chain are stitched again, leaf by
# leaf: from where the chain stands, the next leaf is the one nearest in
# distance plus scan_skew_weight for each ps that it is clocked later than
# the flops before it, and the flops of a leaf follow in the same way. The
# chain keeps its flops, its head and its last flop, which is never the
# first stage of a synchronizer.
proc chain_flops {tail} {
  set flops {}
  set net [$tail getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] isBlock]} { return $flops }
    set name [[$driver getMaster] getName]
    if {[string match BUF* $name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match SDF* $name]} {
      set flops [linsert $flops 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } else {
      stage_fail "scan chain of [$tail getName] passes [$driver getName], a $name"
    }
  }
}
proc scan_walk {items position latest} {
  global scan_skew_weight dbu
  set order {}
  while {[llength $items]} {
    set best ""
    set index 0
    foreach item $items {
      lassign $item x y early late
      set cost [expr {(abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])) / double($dbu) +
                      $scan_skew_weight * max(0.0, $late - $latest)}]
      if {$best eq "" || $cost < $best_cost} { set best $index; set best_cost $cost }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set position [lrange $item 0 1]
    set latest [lindex $item 2]
  }
  return $order
}
estimate_parasitics -placement
set report [open $out/chains.txt w]
dict for {clock chains} $scan_chain_clocks {
  foreach chain $chains {
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set flops [chain_flops $tail]
    if {[llength $flops] < 3} continue
    set last [lindex $flops end]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set position ""
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal]} { set position [[$iterm getInst] getLocation] }
    }
    if {$position eq ""} { set position [[lindex $flops 0] getLocation] }

    # group the flops by leaf
    set groups {}
    foreach flop [lrange $flops 0 end-1] {
      set time [rise_arrival [get_pins [$flop getName]/CLK] ff]
      lassign [$flop getLocation] x y
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $x $y $time $time $flop]
    }
    set leaves {}
    dict for {leaf members} $groups {
      set xs [lmap member $members { lindex $member 0 }]
      set ys [lmap member $members { lindex $member 1 }]
      set times [lmap member $members { lindex $member 2 }]
      lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $leaf]
    }

    # walk the leaves, then the flops of each
    set order {}
    set latest 1e9
    foreach leaf [scan_walk $leaves $position $latest] {
      foreach member [scan_walk [dict get $groups [lindex $leaf 4]] $position $latest] {
        lappend order [lindex $member 4]
        set position [lrange $member 0 1]
        set latest [lindex $member 2]
      }
    }
    lappend order $last

    # stitch the chain again
    set old_nets {}
    foreach flop $order {
      set input [$flop findITerm SI]
      lappend old_nets [$input getNet]
      $input disconnect
    }
    set net $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    foreach old $old_nets { remove_dead_buffers $old }
    foreach flop $order { puts $report "$chain [$flop getName]" }
    puts "cts: scan chain $chain stitched again over [llength $leaves] leaves, [llength $order] top flops"
  }
}
close $report

# repair setup at SS in functional mode
repair_timing -setup -setup_margin $cts_setup_margin

# repair hold at FF, the scan paths included
# The scan enable is freed so that the shift paths get their hold repair,
# as in placement.
top_free_scan_enable
top_repair_hold -hold_margin $cts_hold_margin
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

# report the registers behind each clock gate against the registers' mean
set report [open $out/gates.txt w]
foreach corner {ss ff} {
  set mean [mean_register_arrival $corner]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set times {}
    foreach pin [gated_registers $inst] {
      set time [rise_arrival $pin $corner]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s: %s %d registers, %.1f to %.1f ps, mean %+.1f" $corner [$inst getName] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$average - $mean}]]
  }
}
close $report

stage_write $out cts
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
