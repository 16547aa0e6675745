# dpd_tile flow settings

set design_top dpd_tile

# floorplan
set core_utilization 0.54
set core_aspect 1.0
set core_margin 1.08
set routing_layers M2-M6
set signal_top_layer M6

# The top steps tile rows by 10.8 um, the least common multiple of its
# 2.16 um placement grid and the 5.4 um pitch of the M6 straps, and keeps
# the plain channel between stacked tiles within these bounds.
set stack_step 10.8
set stack_channel {7.6 12.0}

# pins
# Groups run from south to north along the east edge in data-flow order.
set pin_side east
set pin_layer M4
set pin_groups {
  fd_valid fd_slot* fd_iq*
  wt_data*
  sq_* rst_n
  rs_valid rs_iq*
  scan_en scan_in* scan_out*
}
set pin_group_gap 8
set pin_clock clk
set pin_length 0.240

# power grid
# The M6 straps are the supply pins. Their 5.4 um pitch is 20 rows, so the
# top can lay its M8 straps over them at any tile position that is a
# multiple of 5.4 um, mirrored or not.
set supply_pin_layer M6
set grid_rail_layers {M1 M2}
set grid_m5_width 0.120
set grid_m5_spacing 0.072
set grid_m5_pitch 5.400
set grid_m5_offset 0.300
set grid_m6_width 0.288
set grid_m6_spacing 0.096
set grid_m6_pitch 5.400
set grid_m6_offset 0.513

# static drop, the tile's share of the 3% at the typical supply
set grid_supply_volts 0.70
set grid_drop_limit_pct 1.0

# keep-outs
set keepouts {}

# macros
set macro_orientations {R0 MY}

# scan
set scan_enable_port scan_en
set scan_chains 2

# global placement
set place_density 0.70

# timing targets at placement
set target_setup_slack -47

# floorplan check
# Utilization counts cells, taps and macros over the core. Placement
# repair adds a few points to the 54% of the floorplan, and the upper
# bound leaves the clock tree and timing repair their room.
set check_utilization_pct {53 66}
set check_aspect_tolerance 0.05
set check_slvt_max_pct 25
set check_items {
  check_utilization check_aspect check_stack check_keepouts check_pins check_supply_pins
  check_layers check_vt_mix check_macros check_scan
}
