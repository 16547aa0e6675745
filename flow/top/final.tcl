# Top final views

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
source flow/common/abstract.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# check the routed layout
check_placement -verbose
stage_check_supplies
set faults [check_wiring]
if {$faults} { stage_fail "$faults wiring faults" }

# write the database, the DEF and the netlist
# The netlist leaves out taps and fillers, which have no function.
stage_write $out final
set physical_only [concat [list $kit_tap_cell] $fill_cells]
write_verilog -remove_cells $physical_only $out/$design_top.v

# write the parasitics of each corner
# The kit has one set of extraction rules, so both corners get the same
# extraction.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
foreach corner {ss ff} {
  write_spef $out/${design_top}_$corner.spef
  puts "final: wrote $out/${design_top}_$corner.spef"
}

# write the abstract for chip integration
# Each layer in use is blocked over the outline, under the pins and the M9
# supply straps too, until the supply layers are opened below.
write_abstract_lef -bloat_occupied_layers $out/$design_top.lef

# carve the notch out of the abstract's obstructions
# The abstract blocks the bounding box, which would keep the framer out of
# the notch that is kept for it, so each such rectangle becomes the two
# that make up the L.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [um $x]
    set notch_y [um $y]
  }
}
set handle [open $out/$design_top.lef]
set text [read $handle]
close $handle
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} { stage_fail "the abstract has no size" }
set whole "RECT  0 0 $width $height ;"
set count [regsub -all -line "^(\\s+)[string map {. \\.} $whole]\$" $text \
  "\\1RECT  0 0 $width $notch_y ;\n\\1RECT  0 $notch_y $notch_x $height ;" text]
set handle [open $out/$design_top.lef w]
puts -nonewline $handle $text
close $handle
puts "final: wrote $out/$design_top.lef, $count obstructions cut round the notch at $notch_x $notch_y"

# open the layers over the supply straps
# The chip's bumps reach the M9 straps through the pad layer, so M9 and the
# pad layer keep an obstruction only where the macro draws more than its
# straps.
abstract_open_supply_layers $block $out/$design_top.lef $out/$design_top.lef
