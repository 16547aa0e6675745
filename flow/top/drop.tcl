# Top static IR drop estimate

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# take another feed pitch where one is given
if {[info exists ::env(DROP_BUMP_PITCH)]} { set bump_pitch $::env(DROP_BUMP_PITCH) }

# read the typical corner, where the drop is judged
foreach lib [concat [kit_liberty TT] [top_macro_liberty TT]] { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
stage_read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
top_set_wires
estimate_parasitics -placement
set block [ord::get_db_block]

# give the macros their power
# The memories take the estimates of the specification's limits, and the
# tiles the figure of the top's settings.
set limits [open signoff/dpd_top.limits.toml]
regexp {macro_mw = \{([^\}]*)\}} [read $limits] -> entries
close $limits
set macro_mw [dict create $tile_master $drop_tile_mw]
foreach entry [split $entries ,] {
  lassign [split $entry =] name value
  dict set macro_mw [string trim $name] [string trim $value]
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
}
puts [format "drop: %.1f mW in the macros" $macro_total]
report_power

# solve each rail fed at its bumps
# Activity is the timer's default, so the cells' power is an estimate, and
# sign-off judges the drop again with the activity of the workload.
set_pdnsim_net_voltage -net VDD -voltage $drop_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set bumps [top_bump_points]
set figures [open $out/drop.txt w]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $drop_supply_volts : 0.0}]
  set sources [open $out/sources_$net.txt w]
  foreach bump [dict get $bumps $net] {
    foreach point $bump { puts $sources [format "%.3f, %.3f, %.3f, %s" {*}$point $drop_source_size $volts] }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $out/sources_$net.txt -voltage_file $out/drop_$net.csv
  set worst 0.0
  set where ""
  set voltages [open $out/drop_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net eq "VDD" ? $drop_supply_volts - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $voltages
  set pct [expr {100.0 * $worst / $drop_supply_volts}]
  puts [format "drop: %s %.1f mV, %.2f%% of the supply, at %s" $net [expr {1000 * $worst}] $pct $where]
  puts $figures [format "drop_%s_pct %.2f" $net $pct]
}
close $figures
