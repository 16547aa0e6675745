# Tile scan flops

source flow/common/stage.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# swap every plain flop for its scan twin
# The twin has two more pins, so the instance is made anew under the same
# name and takes over the nets. SI stays open until the chains are stitched.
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

# check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDF* [[$inst getMaster] getName]]} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      puts "scan: plain flop [$inst getName] ([[$inst getMaster] getName])"
      incr plain
    }
  }
}
if {$plain} { stage_fail "$plain flops have no scan form" }

# connect the new flops' supplies
global_connect
stage_check_supplies

stage_write $out scan
