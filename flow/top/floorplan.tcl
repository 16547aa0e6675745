# Top floorplan

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# read the synthesized netlist with the tile and memory views
stage_read_liberty [top_macro_liberty SS]
stage_read_lef [top_macro_lefs]
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
stage_read_sdc $::env(STAGE_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# find the macros by master
set tiles {}
set banks {}
set buffers {}
set captures {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tile_master} { lappend tiles $inst }
  if {$name eq $bank_master} { lappend banks $inst }
  if {$name eq $input_buffer_master} { lappend buffers $inst }
  if {$name eq $capture_master} { lappend captures $inst }
}
puts "floorplan: [llength $tiles] tiles, [llength $banks] banks, [llength $buffers] input buffers, [llength $captures] capture memories"
if {[llength $tiles] != $tile_count || [llength $banks] != $tile_count || [llength $buffers] != 2 || [llength $captures] != 2} {
  stage_fail "the netlist does not hold the expected macros"
}

# number each tile by its antenna
# The antenna is the index of the g_tile generate block in the instance name,
# whose brackets the netlist may escape.
set tile_of {}
foreach tile $tiles {
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$tile getName] -> antenna]} { stage_fail "no antenna index in [$tile getName]" }
  dict set tile_of $antenna $tile
}

# follow a signal forward through logic, collecting the macros it reaches
proc macros_downstream {iterms depth} {
  set found {}
  set seen {}
  for {set step 0} {$step < $depth && [llength $iterms]} {incr step} {
    set next {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          dict set found [$inst getName] [[$load getMTerm] getName]
        } else {
          foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend next $output } }
        }
      }
    }
    set iterms $next
  }
  return $found
}

# follow a signal back through logic to the ports that feed it
proc ports_upstream {iterms depth} {
  set found {}
  set seen {}
  for {set step 0} {$step < $depth && [llength $iterms]} {incr step} {
    set next {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getBTerms] { dict set found [$term getName] 1 }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] { if {[$input isInputSignal]} { lappend next $input } }
      }
    }
    set iterms $next
  }
  return [dict keys $found]
}

# pair each bank with the tile that its read data reaches
set bank_of {}
foreach bank $banks {
  set outputs [lmap iterm [$bank getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set reached [macros_downstream $outputs 4]
  set antenna ""
  dict for {name pin} $reached {
    if {[string match wt_data* $pin]} {
      dict for {index tile} $tile_of { if {[$tile getName] eq $name} { set antenna $index } }
    }
  }
  if {$antenna eq "" || [dict exists $bank_of $antenna]} { stage_fail "bank [$bank getName] feeds no tile of its own" }
  dict set bank_of $antenna $bank
}

# order the input buffers by the antennas that they store
set buffer_order {}
foreach buffer $buffers {
  set inputs [lmap iterm [$buffer getITerms] { expr {[string match wd_in* [[$iterm getMTerm] getName]] ? $iterm : [continue]} }]
  set lowest 256
  foreach port [ports_upstream $inputs 6] {
    if {[regexp {^in_data\[(\d+)\]$} $port -> bit]} { set lowest [expr {min($lowest, $bit)}] }
  }
  if {$lowest == 256} { stage_fail "no sample input reaches input buffer [$buffer getName] within 6 cells" }
  lappend buffer_order [list $lowest $buffer]
}
set buffers [lmap entry [lsort -integer -index 0 $buffer_order] { lindex $entry 1 }]
set captures [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $captures]

# measure the macros
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $tiles 0]] tile_width tile_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
lassign [size_of [lindex $captures 0]] capture_width capture_height
puts [format "floorplan: tile %.3f x %.3f, bank %.3f x %.3f, input buffer %.3f x %.3f, capture %.3f x %.3f um" \
  $tile_width $tile_height $bank_width $bank_height $buffer_width $buffer_height $capture_width $capture_height]

# find the span of the tile's weight pins
set weight_low 1e9
set weight_high -1e9
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
  if {![string match wt_data* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set weight_low [expr {min($weight_low, [um [$box yMin]])}]
  set weight_high [expr {max($weight_high, [um [$box yMax]])}]
}
set weight_middle [expr {($weight_low + $weight_high) / 2}]
puts [format "floorplan: weight pins from %.3f to %.3f um up the tile edge" $weight_low $weight_high]

# measure the top's own logic with every flop in its scan form
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[dict exists $kit_scan_twins $name]} { set master [$db findMaster [dict get $kit_scan_twins $name]] }
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: top logic with scan %.1f um2" $logic_area]

# derive the widths, west to east
# The spine holds two memory columns that face each other across its centre
# channel: the west tiles' banks with the first input buffer under them, and
# the middle tiles' banks with the second. The centre channel holds the pin
# channels of both columns and a strip of logic. The east channel holds the
# east arm's banks and the output stage. The east arm holds a tile and the
# two capture memories, which face each other across one channel at the
# east edge.
set memory_column_width [expr {max($bank_width, $buffer_width)}]
set spine_channel [expr {2 * $sram_channel + $spine_logic_width}]
set arm_width [expr {$tile_width + $tile_gap + 2 * $capture_width + $sram_channel + $die_margin}]

# follow the macros' east edges west to east as put_macro will snap them
# Each macro after the first starts from the last one's placed edge, so the
# snapping adds up along the row and the width holds it.
proc placed_east {west width orientation} {
  if {$orientation in {R0 N}} { return [expr {[snap_up $west $::grid_x] + $width}] }
  return [snap_up [expr {$west + $width}] $::grid_x]
}
set west_tile_east [placed_east $die_margin $tile_width R0]
set west_memory_east [placed_east [expr {$west_tile_east + $tile_gap}] $memory_column_width MY]
set middle_memory_east [placed_east [expr {$west_memory_east + $spine_channel}] $memory_column_width R0]
set middle_tile_east [placed_east [expr {$middle_memory_east + $tile_gap}] $tile_width MY]
set east_bank_east [placed_east [expr {$middle_tile_east + $tile_gap}] $bank_width MY]
set notch_x_least [snap_up [expr {$east_bank_east + $sram_channel}] $grid_x]
set spine_width [expr {$middle_memory_east + $tile_gap - $west_tile_east}]
set east_channel_width [expr {$notch_x_least - $middle_tile_east}]

# derive the plain channel between stacked tiles
# Every tile row must start on the y grid and at the same place in the
# tile's M6 strap pattern, so that one M8 pattern of the top lies over the
# straps of all tiles. The widest channel up to tile_channel_most that does
# both is taken.
lassign [strap_pattern [[lindex $tiles 0] getMaster] M6] strap_width strap_gap strap_pitch strap_low strap_first
set row_step [expr {[lcm [expr {round($grid_y * 1000)}] [expr {round($strap_pitch * 1000)}]] / 1000.0}]
set tile_channel [expr {[snap_down [expr {$tile_height + $tile_channel_most}] $row_step] - $tile_height}]
if {$tile_channel < $tile_channel_least} {
  stage_fail [format "no channel from %.2f to %.2f um steps tile rows by %.2f um" $tile_channel_least $tile_channel_most $row_step]
}
set tile_pitch [expr {$tile_height + $tile_channel}]

# derive the heights
# Three tiles stand in the west and middle columns, and two in the east arm
# below the notch.
set column_height [expr {2 * $die_margin + 3 * $tile_height + 2 * $tile_channel}]
set arm_height [expr {2 * $die_margin + 2 * $tile_height + $tile_channel}]

# size the die
# The width must reach the notch's west edge at 65% of it and hold the east
# arm in the other 35%. The height follows from the 1.3 ratio and must hold
# the tile columns, and the east arm in the 60% below the notch.
set die_width [expr {max($notch_x_least / (1 - $notch_width_share), $arm_width / $notch_width_share)}]
set die_height [expr {$die_width / $die_aspect}]
set die_height [expr {max($die_height, $column_height, $arm_height / (1 - $notch_height_share))}]
set die_width [snap_up [expr {$die_height * $die_aspect}] $grid_x]
set die_height [snap_up [expr {$die_width / $die_aspect}] [expr {2 * $kit_row_height}]]
set notch_x [snap_down [expr {$die_width * (1 - $notch_width_share)}] $grid_x]
set notch_y [snap_down [expr {$die_height * (1 - $notch_height_share)}] [expr {2 * $kit_row_height}]]
puts [format "floorplan: spine %.3f, east channel %.3f, east arm %.3f, notch edge least %.3f um" \
  $spine_width $east_channel_width $arm_width $notch_x_least]
puts [format "floorplan: die %.3f x %.3f um (%.3f to 1), notch from x %.3f and y %.3f (%.1f%% by %.1f%%)" \
  $die_width $die_height [expr {$die_width / $die_height}] $notch_x $notch_y \
  [expr {100 * ($die_width - $notch_x) / $die_width}] [expr {100 * ($die_height - $notch_y) / $die_height}]]
puts [format "floorplan: tile channel %.3f um, tile pitch %.3f um" $tile_channel $tile_pitch]

# make the L-shaped die and core
# The die is a polygon, so the notch has no rows, no tracks and no pins, and
# the router keeps every wire inside the outline.
set m $die_margin
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site $kit_site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# place a macro on the grids
# x is the west edge of the macro as placed. An unmirrored macro keeps its
# west edge on the x grid, a mirrored one its east edge, where its pins are.
proc put_macro {inst x y orientation} {
  lassign [size_of $inst] width height
  if {$orientation in {R0 N}} {
    set x [snap_up $x $::grid_x]
  } else {
    set x [expr {[snap_up [expr {$x + $width}] $::grid_x] - $width}]
  }
  set y [snap_up $y $::grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# place the tiles
# The east arm's rows start at the south margin, below the notch. The west
# and middle columns start as high as the die allows, up to where the south
# tiles' banks stand beside their weight pins above the input buffers, and
# on the same stacking step, so that one M8 pattern lies over every tile.
set arm_row_y {}
for {set row 0} {$row < 2} {incr row} { lappend arm_row_y [snap_up [expr {$m + $row * $tile_pitch}] $grid_y] }
set bank_offset [expr {$weight_middle - $bank_height / 2}]
set column_lift_most [expr {$buffer_height + $tile_gap - $bank_offset}]
set column_lift_room [expr {$die_height - 2 * $m - 2 * $tile_pitch - $tile_height}]
set column_lift [expr {min($row_step * ceil(max($column_lift_most, 0) / $row_step - 1e-9),
                           $row_step * floor($column_lift_room / $row_step + 1e-9))}]
set row_y {}
for {set row 0} {$row < 3} {incr row} { lappend row_y [snap_up [expr {$m + $column_lift + $row * $tile_pitch}] $grid_y] }
puts [format "floorplan: west and middle columns from y %.3f um, the east arm from y %.3f um" [lindex $row_y 0] [lindex $arm_row_y 0]]
set west_x $m
set middle_x [expr {$middle_memory_east + $tile_gap}]
set arm_x $notch_x
set placed_tiles {}
foreach antenna $west_column y $row_y {
  dict set placed_tiles $antenna [put_macro [dict get $tile_of $antenna] $west_x $y R0]
}
foreach antenna $middle_column y $row_y {
  dict set placed_tiles $antenna [put_macro [dict get $tile_of $antenna] $middle_x $y MY]
}
foreach antenna $east_arm y $arm_row_y {
  dict set placed_tiles $antenna [put_macro [dict get $tile_of $antenna] $arm_x $y MY]
}
if {[lindex $arm_row_y 1] + $tile_height > $notch_y - $m} { stage_fail "the east arm's tiles reach into the notch" }
if {[lindex $row_y 2] + $tile_height > $die_height - $m} { stage_fail "the tile columns reach past the north margin" }

# place each bank beside its tile's weight pins
# A bank is centred on the pins where it can be. In the spine the input
# buffers stand at the south end of the memory columns, so a bank keeps
# tile_gap above the memory below it and may stand higher than its pins.
# West column banks face east and middle column banks face west, into the
# spine's centre channel, and the east arm's banks face east towards their
# tiles.
proc bank_y {antenna floor} {
  set tile_y [lindex [dict get $::placed_tiles $antenna] 1]
  set y [expr {$tile_y + $::weight_middle - $::bank_height / 2}]
  return [expr {max($y, $floor)}]
}
proc place_bank_column {antennas x orientation floor} {
  foreach antenna $antennas {
    set y [lindex [put_macro [dict get $::bank_of $antenna] $x [bank_y $antenna $floor] $orientation] 1]
    set floor [expr {$y + $::bank_height + $::tile_gap}]
  }
}
set bank_west_x [expr {$west_tile_east + $tile_gap}]
set bank_middle_x [expr {$west_memory_east + $spine_channel}]
set bank_east_x [expr {$middle_tile_east + $tile_gap}]
set spine_floor [expr {$m + $buffer_height + $tile_gap}]
place_bank_column $west_column $bank_west_x MY $spine_floor
place_bank_column $middle_column $bank_middle_x R0 $spine_floor
place_bank_column $east_arm $bank_east_x MY 0

# place the input buffers at the south end of the memory columns
# Each faces the other across the centre channel, under the bank of the
# south tile of its column.
put_macro [lindex $buffers 0] $bank_west_x $m MY
put_macro [lindex $buffers 1] $bank_middle_x $m R0

# place the capture memories along the east edge of the east arm
set capture_east_x [snap_down [expr {$die_width - $m - $capture_width}] $grid_x]
set capture_west_x [expr {[snap_down [expr {$capture_east_x - $sram_channel}] $grid_x] - $capture_width}]
put_macro [lindex $captures 0] $capture_west_x [lindex $arm_row_y 0] MY
put_macro [lindex $captures 1] $capture_east_x [lindex $arm_row_y 0] R0
if {$capture_west_x < $arm_x + $tile_width + $tile_gap} { stage_fail "the capture memories overlap the east arm's tiles" }

# place taps
# Rows keep a small halo from every macro, so that no rail lies on a
# macro's edge, and row pieces narrower than row_least_width, such as those
# between a tile and a bank, are dropped.
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_least_width

# keep cells out of the notch
# It has no rows, but the global placer spreads cells over the die's
# bounding box and would put some there before legalization.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# keep cells out of the plain channels between stacked tiles
# They are meant for wires. The blockages are soft, since the rows that
# cross them hold taps, and repair may still put a buffer there.
foreach column [list $west_column $middle_column $east_arm] {
  set boxes [lmap antenna $column { [dict get $tile_of $antenna] getBBox }]
  set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    create_blockage -soft -region [list [um [$lower xMin]] [um [$lower yMax]] [um [$lower xMax]] [um [$upper yMin]]]
  }
}

# check the macros
stage_check_macros $macro_orientations

# report the free area and utilization of the top's logic
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$logic_area / $row_area}]
puts [format "floorplan: rows %.1f um2, top logic with scan at %.1f%%" $row_area [expr {100 * $utilization}]]
if {$utilization > $top_utilization_most} { stage_fail "the top's logic fills more than [expr {100 * $top_utilization_most}]% of the rows" }

stage_write $out floorplan
