# Top view file lists for make

source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] config.tcl]
switch [lindex $argv 0] {
  liberty { puts [top_macro_liberty [lindex $argv 1]] }
  lef { puts [top_macro_lefs] }
  gds { puts [top_layouts] }
  black_boxes { puts [top_black_boxes] }
  default { error "files.tcl: liberty CORNER, lef, gds or black_boxes" }
}
