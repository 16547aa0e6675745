# Kit file lists for make

source [file join [file dirname [info script]] kit.tcl]
switch [lindex $argv 0] {
  liberty { puts [kit_liberty [lindex $argv 1]] }
  lef { puts [concat $kit_tech_lef $kit_cell_lefs] }
  dont_use { puts $kit_dont_use }
  default { error "kit_files.tcl: liberty CORNER, lef or dont_use" }
}
