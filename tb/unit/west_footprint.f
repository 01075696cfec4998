rtl/gdc_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/footprint.sv
tb/unit/west_footprint_tb.sv
