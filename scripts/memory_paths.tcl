# Worst slack into and out of each memory

# Reads the flat final top of one corner and reports, for every memory, the
# worst setup (SS) or hold (FF) slack of the paths into its inputs and out
# of its outputs.
source scripts/read_layout.tcl
set corner $::env(FLAT_CORNER)
read_layout top $corner
read_mode $::env(FLAT_SDC)
set delay [dict get {SS max FF min} $corner]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set inputs [lsearch -all -inline -not [lmap pin $inputs {expr {[get_property $pin lib_pin_name] eq "clk" ? "" : $pin}}] ""]
  set into [get_property [lindex [find_timing_paths -path_delay $delay -to $inputs] 0] slack]
  set out [get_property [lindex [find_timing_paths -path_delay $delay -from $inst] 0] slack]
  puts [format "memory paths: %s %s into %.1f ps, out of %.1f ps" $corner [get_full_name $inst] $into $out]
}
