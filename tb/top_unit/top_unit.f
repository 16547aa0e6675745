tb/top_unit/top_unit_pkg.sv
rtl/dpd_pkg.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_2048x39.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_2048x39.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/dpd_top_reset_fanout.sv
rtl/input_stage.sv
rtl/feeder.sv
rtl/sequencer.sv
rtl/weight_fetch.sv
rtl/output_stage_fifo.sv
rtl/output_stage.sv
rtl/register_file.sv
rtl/dpd_top.sv
rtl/tile_reset.sv
rtl/tile_control.sv
rtl/tile_lane.sv
rtl/tile_group.sv
rtl/tile_window.sv
rtl/tile_staging.sv
rtl/tile_results.sv
rtl/dpd_tile.sv
rtl/ring_toggle_sync.sv
rtl/ring_compute.sv
rtl/ring_node.sv
rtl/capture_secded.sv
rtl/capture_memory.sv
rtl/capture_unit.sv
tb/top_unit/top_tb.sv
