# gdc_1200_lp layout settings: the power recovery of the 1.2 GHz grade
# (release 2.1). The settings of release 2.0, in its outline, pins, memories
# and supply grid, with the changes below, each with its reason in
# doc/plan.rst, section "Power recovery (release 2.1)".

include $(GDC_ROOT)/flow/gdc_1200/config.mk

# Clock tree: cells sized by load. 2.0's BUFx12-only tree drove 14 sinks a
# cell on average, far below its strength; with smaller cells to choose from
# the tree draws about 0.3 mW less at the same insertion and skew.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
