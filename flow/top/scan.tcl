# Top scan flops

source flow/common/stage.tcl
source flow/top/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# swap every plain flop for its scan twin
# The twin has two more pins, so the instance is made anew under the same
# name and takes over the nets. SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $kit_scan_twins $master_name]} continue
  set twin [$db findMaster [dict get $kit_scan_twins $master_name]]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# list the flops left without a scan form
# Flops with an asynchronous clear or set have no scan twin in the kit:
# these are the reset synchronizers, which stay off the chains.
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]} continue
  dict incr kept $name
}
dict for {name count} $kept { puts "scan: $count flops of $name keep their plain form" }
foreach name [dict keys $kept] {
  if {![string match DFFASR* $name]} { stage_fail "$name flops have no scan form" }
}

# connect the new flops' supplies
global_connect
stage_check_supplies

stage_write $out scan
