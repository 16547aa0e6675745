rtl/dpd_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2048x39.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_2048x39.sv
rtl/capture_secded.sv
rtl/capture_memory.sv
rtl/capture_unit.sv
tb/ring_unit/capture_unit_tb.sv
