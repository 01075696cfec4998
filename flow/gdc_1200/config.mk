# gdc_1200 layout settings: the 1.2 GHz grade of gdc (release 2.0)
# The settings of release 1.0, in the same outline, pins, memories and supply
# grid, with the grade's own constraints and the changes below, each with its
# reason in doc/plan.rst, section "1.2 GHz grade (release 2.0)".

include $(GDC_ROOT)/flow/config.mk

# Constraints at 833 ps
export SDC_FILE = $(GDC_ROOT)/constraints/gdc_1200/func.sdc
export GDC_SDC = $(GDC_ROOT)/constraints/gdc_1200/layout.sdc

# Floorplan: the pins of release 1.0, copied
export FOOTPRINT_TCL = $(GDC_ROOT)/flow/pins_from_table.tcl

# Floorplan: scan flops, and a region for the fill's west port paths
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/gdc_1200/floorplan_port_region.tcl
