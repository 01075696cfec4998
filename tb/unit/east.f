rtl/gdc_pkg.sv
tb/gdc_tb_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/stall_ctrl.sv
rtl/tile_setup.sv
rtl/lane.sv
rtl/out_pack.sv
tb/unit/east_cache_model.sv
tb/unit/east_tb.sv
