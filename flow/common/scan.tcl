# Scan flops of either level

# swap every flop that has a scan twin in the kit for that twin
# The twin has two more pins, so the instance is made anew under the same
# name and takes over the nets. SE joins the scan enable, and SI stays open
# until the chains are stitched after global placement. Returns the count.
proc scan_swap_flops {block enable_net} {
  global kit_scan_twins
  set db [ord::get_db]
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
  return $swapped
}

# fail on a flop left without its scan form
# Scan flops and clock gates pass, and so does a plain flop whose master
# matches one of the allowed patterns; every other sequential cell fails.
proc scan_check_flops {block allowed} {
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match SDF* $name] || [string match ICG* $name]} continue
    dict incr kept $name
  }
  set refused {}
  dict for {name count} $kept {
    set ok 0
    foreach pattern $allowed { if {[string match $pattern $name]} { set ok 1 } }
    puts "scan: $count flops of $name [expr {$ok ? {keep their plain form} : {are left without their scan form}}]"
    if {!$ok} { lappend refused $name }
  }
  if {[llength $refused]} { stage_fail "[join $refused {, }] flops are left without their scan form" }
}
