# Layout of one level for the timer

# read_layout reads the kit's Liberty files of one corner, the level's
# netlist and its parasitics. The top links over the tile's netlist, and each
# tile copy reads the tile's parasitics under its own instance path. The
# level top_views links the top over the tile's timing view of the corner
# from LAYOUT_TILE_VIEWS instead, as the top's sign-off does. The files come
# from the LAYOUT_* variables of the environment.
source flow/common/kit.tcl
source flow/top/config.tcl

proc read_layout {level corner} {
  # read the corner's libraries, quietly
  # The kit's Liberty files repeat two harmless warnings by the hundred.
  suppress_msg 1212 1140
  foreach lib [concat [kit_liberty $corner] [expr {$level in {top top_views} ? $::sram_libs : {}}]] { read_liberty $lib }
  if {$level eq "top_views"} {
    set view $::env(LAYOUT_TILE_VIEWS)/${::tile_master}_[string tolower $corner].lib
    read_liberty $view
    if {[llength [get_lib_cells -quiet */$::tile_master]] != 1} {
      puts "FAIL: $view holds no cell $::tile_master"
      exit 1
    }
  }

  # link the level
  if {$level eq "top_views"} {
    read_verilog $::env(LAYOUT_TOP_NETLIST)
    link_design $::design_top
    read_spef $::env(LAYOUT_TOP_SPEF_$corner)
    set tiles [get_cells -filter "ref_name == $::tile_master" *]
    puts "layout: $::design_top with [llength $tiles] tile copies as $view at $corner"
    if {[llength $tiles] != $::tile_count} {
      puts "FAIL: expected $::tile_count tile copies"
      exit 1
    }
    report_parasitic_annotation
    return
  }
  read_verilog $::env(LAYOUT_TILE_NETLIST)
  if {$level eq "top"} {
    read_verilog $::env(LAYOUT_TOP_NETLIST)
    link_design $::design_top
  } else {
    link_design $::tile_master
  }

  # read the parasitics of the level and of each tile copy
  if {$level eq "top"} {
    read_spef $::env(LAYOUT_TOP_SPEF_$corner)
    set tiles [get_cells -filter "ref_name == $::tile_master" *]
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(LAYOUT_TILE_SPEF_$corner)
    }
    puts "layout: $::design_top with [llength $tiles] tile copies at $corner"
    if {[llength $tiles] != $::tile_count} {
      puts "FAIL: expected $::tile_count tile copies"
      exit 1
    }
  } else {
    read_spef $::env(LAYOUT_TILE_SPEF_$corner)
    puts "layout: $::tile_master at $corner"
  }
  report_parasitic_annotation
}

# read a mode's constraints
# After the clock tree the constraints count port budgets from the mean
# clock arrival, which needs the tree marked as built before they are read.
proc read_mode {sdc} {
  if {$::env(LAYOUT_CLOCK_TREE)} { set ::clock_tree_built 1 }
  read_sdc $sdc
  if {$::env(LAYOUT_CLOCK_TREE)} { set_propagated_clock [all_clocks] }
  puts "layout: constraints $sdc, [expr {$::env(LAYOUT_CLOCK_TREE) ? {propagated clocks} : {ideal clocks}}]"
}

# hold the scan enable at the scan flops alone, for the shift mode
# A clock gate whose SE is held at 1 passes no clock edge in the timer, so
# every register behind a gate would go untimed. The gates' enables stay
# free, which opens them as the constant does.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "layout: scan enable held at 1 on [llength $scan_flops] scan flops, clock gates left free"
}
