# Helpers of the tile back end

# options of the clock tree beyond the plain command, none by default
proc pnr_clock_tree_options {max_skew} { return {} }

# check the routed layout by routing it again, which reports what is left
proc pnr_check_routes {report} {
  detailed_route -output_drc $report -droute_end_iter 1
}

# take the router's own options and checks from its hooks, where given
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

# read the slow and the fast corner
# Setup is repaired at the slow corner and hold at the fast one.
proc tile_read_corners {} {
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [kit_liberty $kit_corner] { read_liberty -corner $corner $lib }
  }
}

# set wire estimates, with the clock on the layer that the tree is routed on
proc tile_set_wires {} {
  stage_set_wires
  set_wire_rc -clock -layer $::cts_wire_layer
}

# read a stage behind the clock tree
# The SDC is read once the tree is marked as built, so that the port budgets
# count from the registers' mean clock arrival at each corner. The scan
# enable is then freed, as in placement, so that shift paths get hold repair.
proc tile_read_built {database} {
  tile_read_corners
  read_db $database
  set ::clock_tree_built 1
  stage_read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  tile_set_wires
  set_dont_use $::kit_dont_use
  unset_case_analysis [get_ports $::scan_enable_port]
}

# count the cells of the given masters
proc tile_count_masters {patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { incr count; break }
    }
  }
  return $count
}

# write the figures of a stage behind the clock tree
# The scan enable is held low for the figures, as sign-off times functional
# mode, and freed again afterwards.
proc tile_report {folder} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
  stage_check_constraints
  stage_report $folder $::target_setup_slack
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  report_clock_skew -setup -digits 1 > $folder/clock_skew.txt
  report_clock_skew -hold -digits 1 >> $folder/clock_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $folder/limits.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $folder/setup_slow.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $folder/hold_fast.txt
  set figures [open $folder/figures.txt a]
  puts $figures [format "setup_slow_ps %.1f" $setup]
  puts $figures [format "hold_fast_ps %.1f" $hold]
  puts $figures [format "hold_slow_ps %.1f" $hold_slow]
  close $figures
  puts [format "timing: setup at the slow corner %.1f ps, hold at the fast corner %.1f ps, at the slow %.1f ps" \
    $setup $hold $hold_slow]
  unset_case_analysis [get_ports $::scan_enable_port]
}

# route globally and return the overflow of the final congestion report
proc tile_global_route {out} {
  utl::redirectStringBegin
  set failed [catch {global_route -congestion_iterations $::grt_iterations -verbose \
    -congestion_report_file $out/congestion.rpt} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { stage_fail "global route: $message" }
  set overflow ""
  regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow
  if {$overflow eq ""} { stage_fail "global route printed no congestion report" }
  return $overflow
}

# extract the routed wires with the kit's rules and time them
# The checkpoint must be written first, as extraction drops the router's
# patches from the database.
proc tile_extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# count the markers of a router check report
proc tile_count_markers {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# remove cells whose outputs reach no load and no port, until none is left
# Returns the number of cells removed.
proc tile_remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { incr used; continue }
        foreach other [$net getITerms] {
          if {$other ne $iterm && [$other isInputSignal]} { incr used; break }
        }
      }
      if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
      }
      puts "dead cell: [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
      incr removed
    }
  }
  return $removed
}

# copy figures of an earlier stage into this stage's figures
proc tile_carry_figures {folder names out} {
  if {![file exists $folder/figures.txt]} return
  set handle [open $folder/figures.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set figures [open $out/figures.txt a]
  foreach line $lines {
    if {[lindex $line 0] in $names} { puts $figures $line }
  }
  close $figures
}
