# Tile power grid

source flow/common/stage.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty
read_db $::env(STAGE_IN)

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build rails and straps
# The M1 and M2 rails follow the rows. M5 straps run north to south over
# the core and feed the rails through stacked vias. The M6 straps reach the
# die edges and are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
foreach layer $grid_rail_layers {
  add_pdn_stripe -grid tile -layer $layer -width 0.018 -pitch [expr {2 * $kit_row_height}] -offset 0 -followpins
}
add_pdn_stripe -grid tile -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset $grid_m6_offset -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

stage_write $out pdn
