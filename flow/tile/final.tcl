# Tile final database, netlist, parasitics and abstract

source flow/common/stage.tcl
source flow/tile/config.tcl
source flow/tile/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

tile_read_built $::env(STAGE_IN)
set block [ord::get_db_block]

# check the layout once more
check_placement -verbose
stage_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# write the database, its DEF and the netlist without physical cells
stage_write $out final
set physical [concat [list $kit_tap_cell] $fill_cells]
write_verilog -remove_cells $physical $out/final.v

# write the abstract
# Every layer that the tile routes on is blocked over the whole die. The
# signal pins stay on M4 at the east edge and the supply pins on the M6
# straps, so the top reaches the tile from M7 down.
write_abstract_lef -bloat_occupied_layers $out/final.lef

# check the abstract's pins
set lef [open $out/final.lef]
set text [read $lef]
close $lef
set signal_pins 0
set supply_pins 0
foreach {all name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1} $text] {
  if {[regexp {USE (POWER|GROUND)} $body]} {
    if {![regexp "LAYER $supply_pin_layer " $body]} { stage_fail "supply pin $name has no shape on $supply_pin_layer" }
    incr supply_pins
  } else {
    if {![regexp "LAYER $pin_layer " $body]} { stage_fail "pin $name has no shape on $pin_layer" }
    incr signal_pins
  }
}
set ports [llength [$block getBTerms]]
if {$signal_pins + $supply_pins != $ports} { stage_fail "the abstract has [expr {$signal_pins + $supply_pins}] pins for $ports ports" }
if {![regexp {OBS} $text]} { stage_fail "the abstract has no obstructions" }
puts "final: abstract with $signal_pins signal pins on $pin_layer, $supply_pins supply pins on $supply_pin_layer"

# extract once and write the parasitics for each corner
# The kit has one set of extraction rules, so every corner gets the same
# file under its own name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out/final_$corner.spef
}
read_spef $out/final_ss.spef
report_parasitic_annotation -report_unannotated
tile_report $out
tile_carry_figures [file dirname $::env(STAGE_IN)] {overflow drc eco_changes} $out
