# Router options beyond OpenROAD's

# bound the clock tree's skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# With untimed set it builds the tree without looking at the data paths
# (-no_timing).
proc pnr_clock_tree_options {max_skew {untimed 0}} {
  set options [list -max_skew $max_skew]
  if {$untimed} { lappend options -no_timing }
  return $options
}

# count the rule violations of the routed layout with the router's checker
proc pnr_check_routes {report} {
  detailed_route -check_only -output_drc $report
}
