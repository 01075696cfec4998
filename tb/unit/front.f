rtl/gdc_pkg.sv
rtl/clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
macros/fakeram7_128x64.v
rtl/node_ram.sv
rtl/footprint.sv
tb/unit/front_proj_eval.sv
rtl/leaf_queue.sv
rtl/node_store.sv
rtl/tile_sched.sv
rtl/curve_check.sv
tb/unit/front_tb.sv
