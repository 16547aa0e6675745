# Top detailed placement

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

# free the scan enable, as in global placement
unset_case_analysis [get_ports $scan_enable_port]

# buffer the ports and repair slew, load and fan-out on placed wires
estimate_parasitics -placement
buffer_ports
repair_design

# repair setup on placed wires
# The repair may swap pins and rebuild cones of logic: the worst top paths
# are deep logic (the table check of the register file runs through some
# 30 cells), which sizing and buffers alone leave up to 105 ps short.
repair_timing -setup

# place each clock gate at the centre of what it clocks
# The placer puts a gate between its enable logic and its registers, and the
# tree behind it then starts off-centre. A gate that clocks a memory alone
# goes to the memory's clock pin.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved
}
puts "dpl: $moved clock gates placed at the centre of their loads"

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
stage_check_supplies

# report timing in functional mode
# The case analysis on scan_en is restored for the figures, as sign-off
# times functional mode.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
stage_check_constraints
stage_report $out $target_setup_slack

# report the worst path through each interface of the top
# Clock pins of the macros are left out of the pin sets.
proc data_pins {cells direction} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == $direction"] {
    if {![string match */clk [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}
set tiles [get_cells -filter "ref_name == $tile_master"]
set memories [get_cells -filter "ref_name =~ fakeram*"]
file delete $out/interfaces.txt
foreach {name through} [list \
    "sample inputs" [get_ports in_*] \
    "tile inputs" [data_pins $tiles input] \
    "tile outputs" [data_pins $tiles output] \
    "memory inputs" [data_pins $memories input] \
    "memory outputs" [data_pins $memories output] \
    "sample outputs" [get_ports out_*]] {
  set path [lindex [find_timing_paths -through $through -path_delay max -group_path_count 1] 0]
  puts [format "interface: %-15s worst setup slack %7.1f ps, %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -through $through -path_delay max -digits 1 >> $out/interfaces.txt
}

stage_write $out dpl
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v
