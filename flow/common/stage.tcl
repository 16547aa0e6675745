# Stage procedures for both levels

source flow/common/kit.tcl

# read the timing libraries of the slow corner
proc stage_read_liberty {{macro_libs {}}} {
  foreach lib [concat [kit_liberty SS] $macro_libs] { read_liberty $lib }
}

# read the physical views; later stages take them from the database
proc stage_read_lef {{macro_lefs {}}} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $macro_lefs] { read_lef $lef }
}

# read constraints, failing on any pattern that matches nothing
# The timer only warns when a pattern matches no object or an exception is
# left with an empty list, so the messages are caught and turned into an error.
proc stage_read_sdc {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { error "constraints: $message" }
  set misses [regexp -all -line {(not found|does nothing|matches nothing)} $text]
  if {$misses} { error "constraints: $misses warning(s) of patterns or exceptions that match nothing in $sdc" }
}

# set wire estimates and the layers that estimates and repair may use
proc stage_set_wires {} {
  source $::kit_rc_script
}

# write the stage checkpoint as database and DEF
proc stage_write {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# fail the stage with a message
proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# fail unless every supply pin of every instance is on a net
proc stage_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { stage_fail "$open supply pins are unconnected" }
  puts "supplies: every supply pin is connected"
}

# fail on any gap in the constraints
# check_setup prints nothing when the design is fully constrained.
proc stage_check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  if {[string trim $text] ne ""} {
    puts [join [lrange [split $text \n] 0 40] \n]
    stage_fail "check_setup found gaps in the constraints"
  }
  puts "constraints: check_setup is clean"
}

# fail on a macro that is unplaced, off the grid, outside the core, turned
# or overlapping another
proc stage_check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set bad 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "macro $name is not fixed"; incr bad }
    if {[$macro getOrient] ni $orientations} { puts "macro $name is turned [$macro getOrient]"; incr bad }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} { puts "macro $name is off the manufacturing grid"; incr bad }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"; incr bad
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"; incr bad
      }
    }
  }
  if {$bad} { stage_fail "$bad macro placement faults" }
  puts "macros: [llength $macros] placed legally"
}

# write the timing and area figures of a placed stage
proc stage_report {folder target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  report_checks -path_delay max -group_path_count 20 -format end > $folder/setup_ends.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/hold_paths.txt
  set figures [open $folder/figures.txt w]
  puts $figures [format "setup_ps %.1f" $setup]
  puts $figures [format "tns_ps %.1f" $tns]
  puts $figures [format "hold_ps %.1f" $hold]
  puts $figures [format "cells %d" $cells]
  puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $figures [format "cell_area_um2 %.1f" $area]
  puts $figures [format "utilization_pct %.1f" $utilization]
  close $figures
  puts [format "timing: setup %.1f ps (target %s), tns %.1f ps, hold %.1f ps" $setup $target $tns $hold]
  puts [format "area: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" $cells $area $utilization [expr {100.0 * $slvt / $cells}]]
}
