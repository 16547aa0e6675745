# Lane stage balance

# Times the tile at SS and compares the worst setup slack of the five lane
# stages. A stage is named by the registers that end it, or for the window
# write, by those that start it, since the window entries are also written
# by the staging copy.
source scripts/read_layout.tcl
set out $::env(BALANCE_OUT)
set spread_limit 50.0
file mkdir $out

# stage registers in the tile's netlist
set stages {
  operand    {-to   {*u_lane.operand_q*}}
  term       {-to   {*u_lane.term_q*}}
  accumulate {-to   {*u_lane.acc_q*}}
  shift      {-to   {*u_lane.quotient_q* *u_lane.round_up_q* *u_lane.limit_q* *u_lane.zero_q* *u_lane.sign_q*}}
  write      {-from {*u_lane.quotient_q* *u_lane.round_up_q* *u_lane.limit_q* *u_lane.zero_q* *u_lane.sign_q*
                     *u_lane.dest_q* *u_lane.hidden_write_q* *u_lane.result_write_q*}}
}

# read the tile at SS with its parasitics and constraints
read_layout tile SS
read_mode $::env(BALANCE_SDC)

# worst setup slack of each stage
set slacks {}
set misses 0
foreach {stage selection} $stages {
  lassign $selection side patterns
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} {
    puts [format "  MISS  %-10s no register matches %s" $stage $patterns]
    incr misses
    continue
  }
  set ends [find_timing_paths -path_delay max $side $registers -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  report_checks -path_delay max $side $registers -digits 1 > $out/$stage.txt
  dict set slacks $stage $worst
  puts [format "  %-10s %4d registers, worst setup slack %7.1f ps at %s" $stage [llength $registers] $worst $endpoint]
}

# judge the spread
if {[dict size $slacks]} {
  set values [dict values $slacks]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set figures [open $out/figures.txt w]
  dict for {stage slack} $slacks { puts $figures [format "%s_slack_ps %.1f" $stage $slack] }
  puts $figures [format "spread_ps %.1f" $spread]
  close $figures
  puts [format "  %-5s spread %.1f ps (at most %.0f ps)" [expr {$spread <= $spread_limit ? "ok" : "MISS"}] $spread $spread_limit]
  if {$spread > $spread_limit} { incr misses }
}
if {$misses} {
  puts "stage balance: FAILED"
  exit 1
}
puts "stage balance: passed"
