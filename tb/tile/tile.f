rtl/dpd_pkg.sv
rtl/clock_gate.sv
rtl/tile_reset.sv
rtl/tile_control.sv
rtl/tile_staging.sv
rtl/tile_window.sv
rtl/tile_lane.sv
rtl/tile_group.sv
rtl/tile_results.sv
rtl/dpd_tile.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/tile/tile_reference.sv
tb/tile/tile_tb.sv
