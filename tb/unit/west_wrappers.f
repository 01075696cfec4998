sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
macros/fakeram7_128x64.v
macros/fakeregfile_128x64.v
rtl/node_ram.sv
rtl/cache_ram.sv
rtl/stall_ctrl.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
tb/unit/west_wrappers_tb.sv
