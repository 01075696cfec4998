sim/cells/ICGx1_ASAP7_75t_L.sv
macros/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/cache_ram.sv
tb/unit/cache_ram_tb.sv
