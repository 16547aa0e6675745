# Hand-off layout for the timer

source flow/common/kit.tcl
source flow/top/config.tcl

# list the Liberty files of one corner
# The kit's clock gates carry a condition on their clock arc that stops the
# clock in OpenSTA once scan_en holds them open, which leaves every gated
# register untimed in shift. Their files are taken from HANDOFF_LIBERTY,
# where make writes copies without that condition.
proc handoff_liberty {level corner} {
  set files {}
  foreach lib [kit_liberty $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib $::env(HANDOFF_LIBERTY)/[file tail $lib]
      if {![file isfile $lib]} { handoff_fail "no mended copy $lib" }
    }
    lappend files $lib
  }
  if {$level eq "top"} { lappend files {*}$::sram_libs }
  return $files
}

# stop the session with a verdict
proc handoff_fail {message} {
  puts "handoff: FAILED, $message"
  exit 1
}

# read one level at the given corners (SS, FF or both)
# The top is read flat: it links over the tile's netlist, and each tile copy
# takes the tile's parasitics under its own instance path.
proc handoff_read_layout {level corners} {
  suppress_msg 1212 1140
  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}[string tolower $corners] }
  foreach corner $corners {
    set where [expr {$several ? [list -corner [string tolower $corner]] : {}}]
    foreach lib [handoff_liberty $level $corner] { read_liberty {*}$where $lib }
  }

  # link the level
  read_verilog $::env(HANDOFF_TILE_NETLIST)
  if {$level eq "top"} {
    read_verilog $::env(HANDOFF_TOP_NETLIST)
    link_design $::design_top
  } else {
    link_design $::tile_master
  }

  # read the parasitics of each corner
  foreach corner $corners {
    set where [expr {$several ? [list -corner [string tolower $corner]] : {}}]
    if {$level eq "top"} {
      read_spef {*}$where $::env(HANDOFF_TOP_SPEF_$corner)
      set tiles [get_cells -filter "ref_name == $::tile_master" *]
      if {[llength $tiles] != $::tile_count} { handoff_fail "[llength $tiles] tile copies, not $::tile_count" }
      foreach tile $tiles {
        read_spef {*}$where -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF_$corner)
      }
    } else {
      read_spef {*}$where $::env(HANDOFF_TILE_SPEF_$corner)
    }
  }
  puts "handoff: $level read at [join $corners { and }]"
}

# read constraints, failing on an object or exception that matches nothing
# The timer only warns when a name is not found, so its messages are caught
# and counted.
proc handoff_read_sdc {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set misses [regexp -all -line {(not found|does nothing|matches nothing|no .* match)} $text]
  if {$failed && [string match "*not found*" $message]} { incr misses }
  if {$misses} { handoff_fail "$misses name(s) in $sdc match nothing" }
  if {$failed} { handoff_fail "$sdc stopped: $message" }
}
