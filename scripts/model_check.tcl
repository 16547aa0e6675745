# Port budgets on the timing model

source flow/common/kit.tcl
source scripts/model_check_budgets.tcl
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
file mkdir $out
puts "model check: $::env(MODEL_LIBERTY) at $corner"

# read the model and the buffers that drive the inputs
# The wrapper holds no cell of its own, so the kit's buffer library is read
# for the drivers alone.
suppress_msg 1212 1140
read_liberty $::env(MODEL_LIBERTY)
foreach lib [kit_liberty $corner] {
  if {[string match *INVBUF_LVT* $lib]} { read_liberty $lib }
}
read_verilog scripts/model_check_wrapper.v
link_design dpd_top_wrapper
set macros [get_cells -filter "ref_name == dpd_top" *]
if {[llength $macros] != 1} {
  puts "FAIL: the wrapper holds no dpd_top from the model"
  exit 1
}

# take the mean clock arrivals that the flat layout measured
set arrivals {}
set handle [open $::env(MODEL_ARRIVALS)]
foreach line [split [string trim [read $handle]] \n] {
  if {[scan $line "%s %f" clock time] != 2} {
    puts "FAIL: unreadable arrival line '$line' in $::env(MODEL_ARRIVALS)"
    exit 1
  }
  dict set arrivals $clock $time
}
close $handle
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL: no arrival of $clock in $::env(MODEL_ARRIVALS)"
    exit 1
  }
  puts [format "model check: mean arrival of %s %.1f ps, from the layout" $clock [dict get $arrivals $clock]]
}

# time the port groups
budget_environment
budget_delays $arrivals
report_checks -path_delay [dict get {SS max FF min} $corner] -group_path_count 20 -digits 1 \
  -from [all_inputs] > $out/paths_in.txt
report_checks -path_delay [dict get {SS max FF min} $corner] -group_path_count 20 -digits 1 \
  -to [all_outputs] > $out/paths_out.txt
if {[budget_slacks $corner $out/slacks.txt]} {
  puts "FAIL: a port group has no timed path"
  exit 1
}
puts "model check: model slacks in $out/slacks.txt"
