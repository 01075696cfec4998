rtl/gdc_pkg.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/apb_regs.sv
rtl/cdc.sv
tb/unit/west_apb_cdc_tb.sv
