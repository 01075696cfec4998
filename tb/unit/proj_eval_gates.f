rtl/gdc_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/proj_mul.sv
rtl/proj_cordic.sv
rtl/proj_eval.sv
tb/unit/proj_eval_gates_tb.sv
