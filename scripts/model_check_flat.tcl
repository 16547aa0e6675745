# Port budgets on the flat layout

source scripts/read_layout.tcl
source scripts/model_check_budgets.tcl
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
file mkdir $out
puts "model check: flat layout at $corner"

# read the top over its tiles
read_layout top $corner
budget_environment

# apply on-chip variation as the constraints do
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# measure the mean clock arrival at the top's own registers
# Sign-off reads the tiles and memories as macros, whose registers are no
# sinks of the top's tree, so the registers inside the tiles are left out
# here too.
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies $sram_masters]
set arrivals {}
set handle [open $out/arrivals.txt w]
foreach clock {clk ring_clk} {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[string first / [get_full_name [$pin instance]]] >= 0} continue
    lappend times {*}[dict values $corners]
  }
  if {![llength $times]} {
    puts "FAIL: no register of the top on $clock"
    exit 1
  }
  set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  dict set arrivals $clock $mean
  puts $handle [format "%s %.2f" $clock $mean]
  puts [format "model check: mean arrival of %s at %d registers %.1f ps" $clock [llength $times] $mean]
}
close $handle

# time the port groups
budget_delays $arrivals
report_checks -path_delay [dict get {SS max FF min} $corner] -group_path_count 20 -digits 1 \
  -from [all_inputs] > $out/paths_in.txt
report_checks -path_delay [dict get {SS max FF min} $corner] -group_path_count 20 -digits 1 \
  -to [all_outputs] > $out/paths_out.txt
if {[budget_slacks $corner $out/slacks.txt]} {
  puts "FAIL: a port group has no timed path"
  exit 1
}
puts "model check: flat slacks in $out/slacks.txt"
