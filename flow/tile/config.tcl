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
# The core height is fixed by the top's 10.8 um stacking step, so the width
# follows the measured area. At 54% the core comes out 1.06 wide for 1 high,
# and one step taller would give 0.84, so near square is held within 10%.
set check_aspect_tolerance 0.10
set check_slvt_max_pct 25
set check_items {
  check_utilization check_aspect check_stack check_keepouts check_pins check_supply_pins
  check_layers check_vt_mix check_macros check_scan
}

# clock tree
# The clock is routed on M4 to M6 and estimated as M5 wire, whose resistance
# is well under the platform's default clock estimate. The skew bound keeps
# the registers at the ports near the mean arrival that their budgets count
# from. Leaves aim at 40 ps at the registers, inside the constraints' 75 ps
# clock-path limit, which the tree builder would otherwise aim at. Leaves at
# 58 ps left the tile 35 ps slower, which stopped the leakage recovery below.
set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 25
set cts_max_slew 40

# timing repair behind the tree, in ps
set repair_setup_margin 10
set repair_hold_margin 10

# leakage recovery behind the repair, in ps
# Every path with setup slack above the floor is sized down or moved to RVT
# until it nears the floor. This saves leakage, and it also slows the light
# output-shift stage to the slack of the adder stages, so that the lane
# stages keep within 50 ps of one another. The floor sits at the adder
# stages' own slack after the tree. Registers and clock gates stay LVT, as
# the tree was built and balanced on them.
set recover_power_percent 100
set recover_setup_floor 240
set recover_keep_cells {DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}

# global route
# Signals use M2 to M6, and M1 only inside the cells' pins. Clock nets
# between tree cells keep to M4 to M6.
set grt_clock_layers M4-M6
set grt_layer_adjustment 0.20
set grt_iterations 100

# detailed route and fill
# Filler cells alone fill the rows: decap cells placed after routing can
# break spacing to the wires over them. Each flavour brings its own, as a gap
# beside an SLVT cell takes an SLVT filler.
set drt_end_iteration 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ECO on the routed tile, in ps
# The ECO repairs hold up to 8 ps, because flat timing at the top reads hold
# inside a tile some 5 ps worse than the tile's own timing does.
set eco_setup_margin 5
set eco_hold_margin 8

# supply feeds for sign-off's drop analysis
# The top joins each M6 strap to the M8 strap laid over it with single cuts
# every 5.4 um along the strap, so the straps are fed at that pitch.
set supply_feed_pitch 5.4
