+incdir+build/ring_rtl
rtl/dpd_pkg.sv
tb/ring_unit/sync_2ff_jitter.sv
rtl/reset_sync.sv
rtl/ring_toggle_sync.sv
rtl/ring_compute.sv
rtl/ring_node.sv
tb/ring_unit/ring_node_tb.sv
