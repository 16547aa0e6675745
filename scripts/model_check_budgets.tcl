# Port budgets of the macro

# port groups by interface: name, clock, direction, ports, budget in ps
set budget_groups {
  input_samples     clk      in  {in_valid[*] in_data[*]}              425
  compute_reset     clk      in  {rst_n}                               425
  compute_scan_in   clk      in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}  425
  outputs           clk      out {out_valid[*] out_data[*]}            375
  compute_scan_out  clk      out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}  375
  ring_in           ring_clk in  {ring_in_valid ring_in_data[*]}       4000
  ring_reset        ring_clk in  {ring_rst_n}                          4000
  ring_out          ring_clk out {ring_out_valid ring_out_data[*]}     4000
  ring_scan_in      ring_clk in  {scan_in[4]}                          425
  ring_scan_out     ring_clk out {scan_out[4]}                         375
}

# create the clocks, the mode, drivers and loads
# The crossings keep the bound of the constraints, since a port path into
# the other clock's registers would otherwise be timed on unrelated edges.
proc budget_environment {} {
  create_clock -name clk -period 941 [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  set_clock_uncertainty -setup 250 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_clk]
  set_propagated_clock [all_clocks]
  set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# set the port delays
# The budgets count from the mean clock arrival at the top's registers, which
# the flat layout measures. Both sessions then take the same delays against
# the clock edge at the port: an input delay adds the arrival, an output
# delay subtracts it.
proc budget_delays {arrivals} {
  foreach {group clock direction ports budget} $::budget_groups {
    set arrival [dict get $arrivals $clock]
    set pins [get_ports $ports]
    if {$direction eq "in"} {
      set_input_delay -clock $clock -max [expr {$budget + $arrival}] $pins
      set_input_delay -clock $clock -min $arrival $pins
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $arrival}] $pins
      set_output_delay -clock $clock -min [expr {-$arrival}] $pins
    }
  }
}

# write the worst slack of each group at one corner: setup at SS, hold at FF
# A group without a timed path fails, since its budget would go unchecked.
proc budget_slacks {corner file} {
  set delay [dict get {SS max FF min} $corner]
  set check [dict get {SS setup FF hold} $corner]
  set handle [open $file w]
  set missing 0
  foreach {group clock direction ports budget} $::budget_groups {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths -path_delay $delay $side [get_ports $ports] -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack eq "" || ![string is double $slack]} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      puts [format "model check: %-16s %s at %s, no timed path" $group $check $corner]
      incr missing
      continue
    }
    puts $handle [format "%s %s %s %.2f" $group $check $corner $worst]
    puts [format "model check: %-16s %s at %s %8.1f ps at %s" $group $check $corner $worst $pin]
  }
  close $handle
  return $missing
}
