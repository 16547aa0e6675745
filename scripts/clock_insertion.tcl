# Clock insertion delay of the final top

# One session reads one corner. SS gives the late arrivals of the setup
# view and FF the early arrivals of the hold view, each on the rising edge.
source scripts/read_layout.tcl
set corner $::env(INSERTION_CORNER)
set model $::env(INSERTION_MODEL)
set out $::env(INSERTION_OUT)
set arrival [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
file mkdir [file dirname $out]
puts "clock insertion: $corner, [dict get {SS late FF early} $corner] arrivals"

read_layout top $corner
read_mode $::env(INSERTION_SDC)

# interpolate a Liberty table of one variable at a value
proc table_value {indices values at} {
  if {$at <= [lindex $indices 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set low [lindex $indices [expr {$i - 1}]]
    set high [lindex $indices $i]
    if {$at <= $high || $i == [llength $indices] - 1} {
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

# read the clock tree latency that the model gives a clock port
# Returns the min and max clock tree paths of the rising edge at the input
# transition given.
proc model_latency {text port transition} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { error "the model has no pin $port" }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $block -> template values]} { error "the model's pin $port has no $kind table" }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> indices]} { error "the model has no template $template" }
    lappend result [table_value [split $indices ,] [split $values ,] $transition]
  }
  return $result
}

set handle [open $model]
set model_text [read $handle]
close $handle
set figures [open $out w]

# measure each clock's arrival at every register and memory clock pin
puts "clock insertion: clock, corner, sinks, count, least, mean and most arrival in ps"
foreach clock {clk ring_clk} {
  set groups [dict create top {} tile {} memory {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      set group memory
    } elseif {[regexp {^g_tile\[\d+\]\.u_tile/} $name]} {
      set group tile
    } else {
      set group top
    }
    set value [get_property $pin $arrival]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
      puts "FAIL: $clock has no arrival at $name"
      exit 1
    }
    dict lappend groups $group $value
  }

  # report minimum, mean and maximum by group and over all
  set all [concat {*}[dict values $groups]]
  if {![llength $all]} {
    puts "FAIL: no register is clocked by $clock"
    exit 1
  }
  dict set groups all $all
  dict for {group values} $groups {
    if {![llength $values]} continue
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %s %d %.1f %.1f %.1f" $clock $corner $group [llength $values] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
    puts "clock insertion: $line"
    puts $figures "arrival $line"
  }

  # compare the model's clock tree paths at the port's own transition
  # The line gives the transition, then the min and max paths, in ps.
  set transition [get_property [get_ports $clock] slew_max_rise]
  lassign [model_latency $model_text $clock $transition] least most
  set line [format "%s %s %.1f %.1f %.1f" $clock $corner $transition $least $most]
  puts "clock insertion: model $line"
  puts $figures "model $line"
}
close $figures
