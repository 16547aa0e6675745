# Tile static IR drop estimate

source flow/common/stage.tcl
source flow/tile/config.tcl

# read the typical corner, where the drop is judged
foreach lib [kit_liberty TT] { read_liberty $lib }
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
stage_set_wires
estimate_parasitics -placement
report_power

# solve each rail fed at its M6 straps
# The top feeds every strap from its M8 mesh, so the straps are the sources.
# Activity is the timer's default, and before the clock tree each clock gate
# drives its whole gated net, so the worst drop sits at the lane gates and
# the figure is a pessimistic estimate. It is reported, and sign-off holds
# the routed tile to the limit.
set_pdnsim_net_voltage -net VDD -voltage $grid_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
set figures [open $::env(STAGE_OUT)/drop.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(STAGE_OUT)/drop_$net.csv
  set drop 0.0
  set voltages [open $::env(STAGE_OUT)/drop_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net eq "VDD" ? $grid_supply_volts - $volts : $volts)}]
  }
  close $voltages
  set pct [expr {100.0 * $drop / $grid_supply_volts}]
  puts [format "drop: %s %.2f mV, %.2f%% of the supply" $net [expr {1000 * $drop}] $pct]
  puts $figures [format "drop_%s_pct %.2f" $net $pct]
  set worst [expr {max($worst, $pct)}]
}
close $figures
if {$worst > $grid_drop_limit_pct} {
  puts [format "drop: estimate %.2f%% is over the tile's %s%%" $worst $grid_drop_limit_pct]
}
