# Top power grid

source flow/common/stage.tcl
source flow/top/config.tcl
source flow/top/procs.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty [top_macro_liberty SS]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the M8 pattern that lies over every tile's M6 straps
# The floorplan steps the tile rows so that all tiles share one phase of
# their strap pattern. pdngen measures a strap's offset to its centre line.
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $tile_master ? $inst : [continue]} }]
lassign [strap_pattern [[lindex $tiles 0] getMaster] M6] width gap pitch low first
set core_low [um [[$block getCoreArea] yMin]]
set phases {}
foreach tile $tiles {
  set centre [expr {[um [[$tile getBBox] yMin]] + $low + $width / 2}]
  dict set phases [format %.3f [expr {fmod($centre - $core_low, $pitch)}]] 1
}
if {[dict size $phases] != 1} { stage_fail "the tiles' M6 straps lie at [dict size $phases] phases of their pattern" }
set offset [lindex [dict keys $phases] 0]
puts [format "pdn: M8 straps %.3f wide, %.3f apart, pitch %.3f, first %s at %.3f over the core" \
  $width $gap $pitch $first $offset]

# centre the M9 pattern on the channel between the capture memories
# That channel has a memory on each side, so its rows reach M9 only through
# the short M8 straps above it, and a 6.48 um channel lies under only one
# M9 strap unless the pattern is placed for it. The first net's strap
# centre then lies half the pair's pitch west of the channel's middle, and
# each net's strap crosses the channel by 1.7 um.
set captures [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $capture_master ? $inst : [continue]} }]
set captures [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $captures]
if {[llength $captures] != 2} { stage_fail "[llength $captures] capture memories, not 2" }
set channel_middle [expr {([um [[[lindex $captures 0] getBBox] xMax]] + [um [[[lindex $captures 1] getBBox] xMin]]) / 2}]
set core_west [um [[$block getCoreArea] xMin]]
set pair_pitch [expr {$grid_m9_width + $grid_m9_spacing}]
set grid_m9_offset [expr {fmod($channel_middle - $pair_pitch / 2 - $core_west, $grid_m9_pitch)}]
puts [format "pdn: M9 straps from %.3f over the core, a pair centred on the capture channel at x %.3f" \
  $grid_m9_offset $channel_middle]

# build the core grid
# M1 and M2 rails follow the rows and M5 straps feed them. M8 runs east to
# west over the whole core in the tiles' own strap pattern, and M9 crosses
# it north to south. M5 meets M8 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -starts_with $first -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $gap -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing \
  -pitch $grid_m9_pitch -offset $grid_m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# join each tile's M6 straps to the M8 straps above them
# The stacked vias are split into single cuts every grid_split_pitch along
# the strap, so that M7 stays free for routing over the tile between them.
# The kit's wide power cut between M6 and M7 is left out: as a single cut
# across the strap it leaves a bar of M7 only 32 nm high, under the 44 nm
# that the deck asks of M7 across its direction.
define_pdn_grid -macro -cells $tile_master -name tiles -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M6 M8} -cut_pitch $grid_cut_pitch_m6_m7 \
  -split_cuts [list M7 $grid_split_pitch] -dont_use_vias $grid_wide_cuts

# lay M8 straps over the memories' M4 straps
# Each pair of the memory's straps gets an M8 pair centred on it, as wide
# as the tile's M8 straps. Their stacked vias are split into single cuts as
# on the tiles, which leaves M5 to M7 free over the memory between them.
# The lowest pair lies on the memory's south edge, so its M8 ground strap
# reaches below the memory by the halo on that side. With no halo there,
# pdngen found the stacks of that strap obstructed on every bank, where the
# core's M5 straps end below the memory.
# PDN_MEMORY_GRID_BAD lays the grid of release 1.1 for make pdn-top-bad:
# "straps" leaves the lowest pair without M8, "cuts" uses the generated via.
set memory_grid_bad [expr {[info exists ::env(PDN_MEMORY_GRID_BAD)] ? $::env(PDN_MEMORY_GRID_BAD) : ""}]
if {$memory_grid_bad eq "cuts"} { set grid_memory_skipped_cuts {} }
foreach name $sram_masters {
  lassign [strap_pattern [$db findMaster $name] M4] pin_width pin_gap pitch low first
  set offset [expr {$low + $pin_width / 2 + ($memory_grid_bad eq "straps" ? $pitch : 0)}]
  set gap [expr {$pin_width + $pin_gap - $width}]
  set south_halo [expr {($width - $pin_width) / 2}]
  puts [format "pdn: %s M8 straps %.3f wide, %.3f apart, pitch %.3f, first %s at %.3f, %.3f below the memory" \
    $name $width $gap $pitch $first $offset $south_halo]
  define_pdn_grid -macro -cells $name -name $name -voltage_domains CORE -halo [list 0 $south_halo 0 0] \
    -starts_with $first
  add_pdn_stripe -grid $name -layer M8 -width $width -spacing $gap -pitch $pitch -offset $offset
  add_pdn_connect -grid $name -layers {M4 M8} -cut_pitch $grid_cut_pitch_m6_m7 \
    -split_cuts [list M5 $grid_split_pitch M6 $grid_split_pitch M7 $grid_split_pitch] \
    -dont_use_vias $grid_memory_skipped_cuts
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9
}

pdngen -failed_via_report $out/failed_vias.txt

# check that each macro strap has an M8 strap over it on the same centre line
proc count_strap_pairs {inst layer_name} {
  set over 0
  set under 0
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set rect [$box getBox]
        $transform apply $rect
        incr under
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
            if {[$wire yMin] + [$wire yMax] == [$rect yMin] + [$rect yMax] && [$wire yMin] <= [$rect yMin] &&
                [$wire xMin] < [$rect xMax] && [$wire xMax] > [$rect xMin]} { incr over; break }
          }
        }
      }
    }
  }
  return [list $under $over]
}
set covered_tiles 0
foreach tile $tiles {
  lassign [count_strap_pairs $tile M6] under over
  if {$over < $under} { puts "pdn: [$tile getName] has $over of $under M6 straps under M8" } else { incr covered_tiles }
}
puts "pdn: $covered_tiles of [llength $tiles] tiles have every M6 strap under an M8 strap"
if {$covered_tiles != [llength $tiles]} { stage_fail "tile straps without M8 above them" }
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]} }]
set covered_memories 0
foreach memory $memories {
  lassign [count_strap_pairs $memory M4] under over
  if {$over < $under} { puts "pdn: [$memory getName] has $over of $under M4 straps under M8" } else { incr covered_memories }
}
puts "pdn: $covered_memories of [llength $memories] memories have every M4 strap under an M8 strap"
if {$covered_memories != [llength $memories]} { stage_fail "memory straps without M8 above them" }

# check that every stack over a memory has its cuts from M4 to M8
# A stack is known by the place of its vias, which all stand on its centre.
set outlines [lmap memory $memories { $memory getBBox }]
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} { set via [$wire getBlockVia] }
      set cut ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { set cut [[$box getTechLayer] getName]; break }
      }
      if {$cut ni {V4 V5 V6 V7}} continue
      lassign [$wire getViaXY] x y
      foreach memory $memories outline $outlines {
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          dict set stacks [$memory getName] "$x $y" $cut 1
          break
        }
      }
    }
  }
}
set whole_memories 0
foreach memory $memories {
  set name [$memory getName]
  set places [expr {[dict exists $stacks $name] ? [dict get $stacks $name] : {}}]
  set open [llength [lmap place [dict keys $places] { expr {[dict size [dict get $places $place]] < 4 ? $place : [continue]} }]]
  if {$open || [dict size $places] == 0} {
    puts "pdn: $name has $open of [dict size $places] stacks without a cut on each of V4 to V7"
  } else { incr whole_memories }
}
puts "pdn: $whole_memories of [llength $memories] memories have every stack cut from M4 to M8"
if {$whole_memories != [llength $memories]} { stage_fail "memory stacks without every cut" }

# check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
stage_check_supplies

stage_write $out pdn
