# Hold buffers of the top by endpoint class

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl

# read the final top as the flow's stages read it
top_read_built $::env(STAGE_IN)
set block [ord::get_db_block]

# classify the endpoints behind each hold buffer
# A buffer counts once, under the first class of memory inputs, tile
# inputs, scan inputs and register data that its fanout reaches.
set report [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  incr count
  set classes {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram* $master]} {
      lappend classes memory
    } elseif {$master eq $tile_master} {
      lappend classes [expr {[string match scan_in* $port] ? "tile_scan" : "tile"}]
    } elseif {$port eq "SI"} {
      lappend classes scan
    } elseif {[get_property $pin is_port]} {
      lappend classes port
    } else {
      lappend classes register
    }
  }
  set class other
  foreach candidate {memory tile tile_scan scan register port} {
    if {$candidate in $classes} { set class $candidate; break }
  }
  set sources {}
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[get_property $pin is_port]} { lappend sources port; continue }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} { lappend sources memory } elseif {$master eq $tile_master} { lappend sources tile } else { lappend sources register }
  }
  set source other
  foreach candidate {port tile memory register} {
    if {$candidate in $sources} { set source $candidate; break }
  }
  puts $report "$name $class $source"
}
close $report
puts "hold buffers: $count classified into $::env(HOLD_OUT)"
if {!$count} { puts "hold buffers: FAILED, none found"; exit 1 }
