# dpd_top flow settings

set design_top dpd_top

# hardened tile
# The views folder holds the tile's timing views, one Liberty file a
# corner. The abstract and the GDS are those of the tile's final stage, or
# until then an abstract that views.tcl writes from the placed tile, with
# no GDS.
set tile_master dpd_tile
set tile_count 8
set views_dir [expr {[info exists ::env(TOP_VIEWS)] ? $::env(TOP_VIEWS) : "build/dpd_top/views"}]
set tile_lef [expr {[info exists ::env(TOP_TILE_LEF)] ? $::env(TOP_TILE_LEF) : "$views_dir/dpd_tile.lef"}]
set tile_gds [expr {[info exists ::env(TOP_TILE_GDS)] ? $::env(TOP_TILE_GDS) : ""}]
proc tile_liberty {corner} { return $::views_dir/dpd_tile_[string tolower $corner].lib }

# memories
set input_buffer_master fakeram_256x128
set bank_master fakeram_256x64
set capture_master fakeram7_2048x39
set sram_masters [list $input_buffer_master $bank_master $capture_master]
set sram_lefs [lmap name $sram_masters { expr {"$platform_dir/lef/$name.lef"} }]
set sram_libs [lmap name $sram_masters { expr {"$platform_dir/lib/NLDM/$name.lib"} }]

# list the macro Liberty files of one corner (SS, TT or FF)
# The fakeram views are typical only, so every corner reads the same file.
proc top_macro_liberty {corner} { return [concat $::sram_libs [list [tile_liberty $corner]]] }
proc top_macro_lefs {} { return [concat $::sram_lefs [list $::tile_lef]] }

# list the layouts of the kit's cells and of the tile
# The fakerams have no layout and stay black boxes, and so does the tile
# until its GDS exists.
set kit_gds [lmap flavour {L SL R} { expr {"$platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"} }]
proc top_layouts {} { return [concat $::kit_gds [expr {[file isfile $::tile_gds] ? [list $::tile_gds] : {}}]] }
proc top_black_boxes {} {
  return [concat $::sram_masters [expr {[file isfile $::tile_gds] ? {} : [list $::tile_master]}]]
}

# floorplan: outline
# The die is an L: a bounding box of 1.3 to 1, less a northeast notch of 35%
# of the width by 40% of the height that is kept for the framer. The
# floorplan derives its size from the measured macros, as the Specification
# gives it under Floorplan: the part west of the notch (two tiles, the spine
# and the east channel) must fit in 65% of the width, and the east arm in
# the other 35%. The floorplan check holds the bounding box to die_area_most.
set die_aspect 1.3
set notch_width_share 0.35
set notch_height_share 0.40
set die_margin 2.16
set die_area_most 140000
set routing_layers M2-M7
set signal_top_layer M7

# floorplan: grids
# Macro origins step by 2.16 um in y, which is eight rows and 45 M4 tracks,
# so the pins of tiles and memories stay on the top's M4 tracks. In x,
# unmirrored macros step by 0.576 um, the common pitch of M1, M3, M5 and
# M7. Mirrored macros keep their east edge, where their pins are, on that
# grid instead, since no x position suits every vertical layer.
set grid_y 2.16
set grid_x 0.576

# floorplan: channels
# tile_gap separates a tile's pin edge, or a macro's back, from the next
# macro. sram_channel is the strip in front of a memory's pin edge that
# holds its registers and about five hold buffers an input (the fakeram
# inputs need 50 ps of hold at every corner). Plain channels between
# stacked tiles are at most tile_channel_most wide and at least
# tile_channel_least, enough for the west pins at the end of one of them.
# Rows keep row_halo_x and row_halo_y from every macro, and row pieces
# narrower than row_least_width are dropped.
set tile_gap 2.16
set sram_channel 6.48
# The spine's centre channel holds the pin channels of both memory columns
# and a strip of spine_logic_width. With the rows between the memories, the
# spine then offers about 10,000 um2 of rows for the 3,200 um2 of logic that
# it held in run release-1.
set spine_logic_width 8.064
set tile_channel_least 7.6
set tile_channel_most 12.0
set row_halo_x 0.432
set row_halo_y 0.54
set row_least_width 3.0

# floorplan: tile slots
# Each list runs from south to north. Chains 0 and 1 pass tiles 0 to 3 and
# chains 2 and 3 tiles 4 to 7, so each chain steps from a tile to its
# neighbour, and the last tiles of the chains (3 and 7) stand in the west
# column next to the row channel that holds the scan ports.
set west_column {7 3 2}
set middle_column {6 0 1}
set east_arm {5 4}

# floorplan: macro orientations
# Tiles and memories are placed unturned or mirrored east to west (N and FN).
set macro_orientations {R0 MY}

# floorplan: cells
set top_utilization_most 0.60

# pins
# Pins sit on M4 on the east and west edges and on M5 on the south edge.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.240
set pin_step_tracks 2
set south_pins {in_valid* in_data* clk rst_n}
set notch_pins {out_valid* out_data*}
set west_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_in* scan_out*}
set west_pin_channel 0

# power grid
# The standard-cell rails on M1 and M2 are fed by M5 straps every 5.4 um.
# At 10.8 um, the kit's stock pitch, the thin rails alone carried the cells'
# current to the straps, and the drop estimate read 55 mV there. The mesh is M8
# east to west, in the tile's own M6 strap pattern so that M8 lies exactly
# over every tile's straps, and M9 north to south. Over each memory the M8
# straps are centred on its own M4 straps instead. Stacked vias join each
# macro's straps to the M8 above them.
set grid_m5_width 0.120
set grid_m5_spacing 0.072
set grid_m5_pitch 5.400
set grid_m5_offset 1.000
# M9 is thin (0.4 ohm a square), so its straps are 2.4 um wide, which
# halved the drop at the memories against 1.2 um.
set grid_m9_width 2.400
set grid_m9_spacing 3.000
set grid_m9_pitch 10.800
# V6 arrays at a wider cut pitch than pdngen's own keep the kit's via
# spacing, and so do V8 arrays.
set grid_cut_pitch_m6_m7 0.078
set grid_cut_pitch_m8_m9 0.114
# Stacked vias from a macro's straps up to M8 stand as single cuts at this
# pitch along the strap. grid_wide_cuts matches the kit's wide power cuts,
# which those stacks leave out.
set grid_split_pitch 5.4
set grid_wide_cuts {widePWR}
# The kit's generated M5 to M6 via rule is left out of the memories'
# stacks. It takes only metal of the minimum width, and with it pdngen cut
# V5 in the middle stack of each strap alone. The kit's fixed VIA56 cuts
# every stack instead.
set grid_memory_skipped_cuts {^M6_M5$}
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis; these are the extraction rules' values.
set grid_m8_resistance 8.4e-3
set grid_m9_resistance 8.9e-3

# scan
# Chains 0 to 3 run on clk, each through its tiles after the top's own
# flops, and chain 4 holds the ring_clk flops alone.
set scan_enable_port scan_en
set scan_chain_clocks {clk {0 1 2 3} ring_clk {4}}
set scan_strip_width 10.8

# scan chains against the clock tree
# The chains are stitched again once the tree stands, leaf by leaf. Each ps
# that the next flop's clock would arrive later than its predecessor's
# weighs as much as scan_skew_weight um of extra scan wire, since it must
# be paid in hold buffers at FF.
set scan_skew_weight 5.0

# global placement
set place_density 0.60

# timing targets at placement
set target_setup_slack -47

# clock tree
# Clock wires are estimated on M5, the layer that carries the tree's
# trunks. The tree is built from LVT buffers, the first flavour, and its
# skew is bounded well inside the 30 ps that sign-off allows registers on
# port paths about the mean.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 20
set cts_untimed 1
set cts_max_slew 60
set cts_cluster_size 24
set cts_cluster_diameter 40

# memories' clock pins
# The tree builder would put the memories on a tree of their own, clocked
# well before the registers. Their clock pins are taken off before the
# tree, and each is hung on the registers' tree after it, through a branch
# of buffers no longer than sram_clock_span apiece, from a net high enough
# in the tree to clock the memory sram_clock_lead ahead of the registers'
# mean at FF. The lead is the hold of the memories' inputs (Specification,
# Clock trees).
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_span 40
set sram_clock_lead 50
set sram_clock_window 15

# clock gates
# A gate that clocks a memory alone is sized up, since the memory's clock pin
# loads an x1 gate with 25 fF and its delay would eat the memory's lead.
# An ICGx4 gave that pin 83.4 ps of slew at SS in run release-3, over the
# 75 ps limit; on the same wires of a trial layout an ICGx5 read 67.7 ps
# and the ICGx8DC 42.6 ps (runs/clock-slew-1.rst).
set clock_gate_master ICGx1_ASAP7_75t_L
set clock_gate_clock_pin CLK
set memory_gate_master ICGx8DC_ASAP7_75t_L
# A gate fed from a tree buffer farther than gate_clock_reach is hung from a
# nearer net of its tree whose clock arrives within gate_clock_window of the
# gate's own.
set gate_clock_reach 60
set gate_clock_window 8

# tiles' clock pins
# Each tile's clock pin gets one buffer, which delays the tile's registers
# to the mean of the top's own (Specification, Clock trees).
set tile_clock_pin clk
set tile_clock_buffer BUFx8_ASAP7_75t_L

# sample inputs' registers
# The registers behind the sample inputs are clocked port_register_lead
# ahead of the registers' mean at FF, from taps higher in the tree, so that
# their minimum input delay of 0 needs fewer hold buffers (Specification,
# Clock trees). The lead grows about 1.7 times at SS, where registers on
# port paths must stay within 47 ps of the mean: a lead of 20 ps left them
# up to 68 ps ahead there. Sign-off reads their early arrival against the
# late mean, some 23 ps apart at SS, so the branches are held within
# port_skew_aim_ss of the mean on the placed estimate. Held so, some
# branches still stood 61 ps ahead at SS once routed, so the taps are off
# and the input ports' hold is repaired on the routed database alone.
set port_register_taps 0
set port_register_ports {in_valid* in_data*}
set port_clock_buffer BUFx8_ASAP7_75t_L
set port_register_lead 10
set port_register_window 10
set port_skew_aim_ss 18

# clock-path slew
# Tree buffers are sized up until their loads meet these aims at SS on the
# placed estimate, which keeps the routed tree under the constraints' 75 ps.
set clock_slew_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_trunk_slew_aim 50
set clock_leaf_slew_aim 65

# clock paths round the macros
# Branches that the flow builds itself, and the buffers that split a clock
# wire in the ECO, stand on a grid of free points of clock_path_grid, so
# that their ways follow the channels round the tiles and memories.
set clock_path_grid 2.0

# repair after the tree
# Setup is repaired at SS and hold at FF. The margins cover the step from
# placed wire estimates to extracted routes.
set cts_setup_margin 15
set cts_hold_margin 5

# hold cells
# Hold repair takes the RVT delay cell HB4xp67 alone, which no other step
# adds, and the LVT and SLVT buffers are barred while it runs. The repair
# takes the smallest cell that it may use, so with every buffer free it
# pads with many small ones: on the layout of release 1.2 with the ECO's
# margin of 13 ps, LVT buffers took 4,555 hold cells, RVT buffers 4,132,
# all RVT delay cells 3,470 (most of them HB1xp67, 11.6 ps at FF), HB3xp67
# and HB4xp67 alone 2,616, and HB4xp67 alone (34 ps) 2,583. An RVT cell
# leaks less than an LVT buffer, and repair keeps each path's setup at SS
# above its margin (runs/hold-slack-1.rst).
set hold_cells {HB4xp67_ASAP7_75t_R}
set hold_barred_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

# port buffers
# The cell that stands behind an input port that repair has left bare.
set port_buffer BUFx2_ASAP7_75t_L

# global route
# Signals route on M2 to M7, with M1 for pin access alone, and clock nets
# on M4 to M7. Every signal layer gives up a quarter of its capacity to
# the router's own margin, as in the platform's stock setting.
set clock_routing_layers M4-M7
set route_layer_adjustment 0.25
set grt_setup_margin 5

# Hold is repaired at global route only where it misses. With a margin of 0
# or more, repair also pads every end that meets hold narrowly, which took
# 3,690 buffers for 112 ends; the ECO sets the final margin instead.
set grt_hold_margin -1

# detailed route
# The router stops after drt_time_limit seconds with what violations are
# left, so that a run that does not converge ends.
set drt_time_limit 3000

# fill
# Every gap in the rows gets a filler cell once the wires stand. Decap
# cells are left out, as their M1 shapes could break spacing to the wires
# laid before them. Each threshold flavour has its own fillers, so that
# the implant layers stay whole beside the cells.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ECO
# The routed database is repaired where the extracted wires leave setup at
# SS under eco_setup_margin, hold at FF under eco_hold_margin, or break a
# slew or load limit. The margins cover the spread between this extraction
# and sign-off's. With nothing missed the stage passes the database on
# unchanged.
# Hold repair puts its buffers at the registers' data pins, on the long
# paths as well, and with no floor on setup it took the top from +54.0 to
# +4.7 ps at SS on the layout of trial slew-11 (runs/clock-slew-1.rst).
# Setup is therefore repaired to eco_setup_margin, and hold repair keeps
# it there: 40 ps leaves room for the release 1.2 target of +35.1 ps at
# sign-off, which read setup 7.1 ps above the flow on trial slew-10.
# The hold margin is the target of +8 ps and the most by which sign-off's
# extraction read any of the worst hundred hold paths of run release-5
# under the flow's, 4.1 ps on a capture clock wire of 140 um on M7 whose
# couplings it read 2.2 fF higher (runs/hold-slack-1.rst).
set eco_setup_margin 40
set eco_hold_margin 13
# The flat reference of the port budgets, the mean over the tiles' registers
# too, arrives before the flow's at FF: by 20 ps in run release-2, where the
# tiles' registers were clocked early, and by about 4.5 ps with the tiles'
# clock buffers. The input ports are repaired to the margin and this much
# more, about 9.5 ps flat.
set eco_port_hold_extra 4
set eco_port_hold_ports {clk {in_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]} ring_clk {ring_in* ring_rst_n scan_in[4]}}
# Clock buffers whose loads read slower than eco_clock_slew_aim on the
# extracted routes are sized up, a size a round, for eco_clock_slew_rounds
# rounds: one round left four pins at 75.5 to 81.6 ps in run release-3.
# A load still over the aim, at least clock_split_least from its driver,
# then gets a buffer every clock_split_span along its way: the gated capture
# registers' tree drove a wire of 164 um from a BUFx24, whose far end read
# 79 ps, and a BUFx12 gave 85 ps at the end of 95 um, while the branches'
# BUFx8 read under 20 ps at the end of 40 um.
set eco_clock_slew_aim 70
set eco_clock_slew_rounds 4
set eco_clock_split_aim 73
set clock_split_least 40
set clock_split_span 100
set clock_split_detour 1.25
set clock_split_buffer BUFx24_ASAP7_75t_L

# bumps
# The top is fed from flip-chip bumps over its M9 straps. VDD and VSS
# bumps alternate on a square grid of bump_pitch. The pitch is set by the
# drop: the 2% that the top may lose goes mostly in the M9 and M8 straps
# between bumps, and the memories, which draw 2 to 4 mW each from a small
# area, sit furthest down the stack. At 40 um the estimate read 4.9% on
# VDD, at 30 um 2.7%, with the timer's default activity, which is well
# above the workload's. A pitch of 25 um gained nothing more, as fewer pads
# then fall over a strap of their net. Each bump is a pad of bump_pad
# across, which feeds every strap of its net under it at three points
# along the strap. Bumps keep bump_margin from the die's edges and the
# notch.
set bump_pitch 30.0
set bump_pad 16.0
set bump_margin 8.0

# drop estimate
# The estimate solves each rail at the typical supply, fed at the bump
# points as squares of drop_source_size, the width of an M9 strap. Each
# tile is counted at 2 mW, above the 1.64 mW that the tile's sign-off
# measured at the workload, so that the estimate reads no earlier run.
set drop_supply_volts 0.70
set drop_source_size 1.2
set drop_tile_mw 2.0
