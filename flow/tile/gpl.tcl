# Tile global placement

source flow/common/stage.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty
read_db $::env(STAGE_IN)
stage_read_sdc $::env(STAGE_SDC)
stage_set_wires
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# free the scan enable
# The flow times scan_en as a plain input so that its buffer tree is built
# and the scan paths get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable_port]

# place
global_placement -timing_driven -density $place_density

# order the scan flops along the rows
# Bands of ten rows are walked in turns, west to east and back, and the
# walk is cut into chains of equal length.
set band [expr {10 * $kit_row_height * [$block getDbUnitsPerMicron]}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set walk [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
set length [expr {([llength $walk] + $scan_chains - 1) / $scan_chains}]

# stitch the chains
# SDFH has only QN, so each flop passes its scan data on inverted. The tie
# cells that held the scan outputs low in the RTL go.
set report [open $out/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $head connect $net
  }
  set flops [lrange $walk [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
    }
    set net [$output getNet]
    puts $report "$chain [$flop getName]"
  }
  set old [$tail getNet]
  if {$old ne "NULL"} {
    $tail disconnect
    if {![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
  }
  $tail connect $net
  puts "scan: chain $chain holds [llength $flops] flops"
}
close $report

# check constraints, supplies and macros
stage_check_constraints
stage_check_supplies
stage_check_macros $macro_orientations

# report timing in functional mode
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
stage_check_constraints
stage_report $out $target_setup_slack

stage_write $out gpl
write_verilog -remove_cells [list $kit_tap_cell] $out/$design_top.v

# check the constraints of the other modes
# Each file replaces the clock, case analysis and port delays of the one
# before, once the checkpoint is written.
foreach sdc $::env(STAGE_MODE_SDCS) {
  stage_read_sdc $sdc
  stage_check_constraints
}
