rtl/gdc_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/footprint.sv
rtl/fill.sv
tb/unit/west_fill_tb.sv
