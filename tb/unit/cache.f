rtl/gdc_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
macros/fakeregfile_128x64.v
rtl/cache_ram.sv
rtl/cache_window.sv
rtl/line_cache.sv
tb/unit/cache_tb.sv
