# gdc_1200_x4 layout settings: the four-lane part of the 1.2 GHz grade
# (release 4.0). Release 2.1's settings in its outline and pins, with the
# changes below, each with its reason in doc/plan.rst, section "Four-lane
# part (release 4.0)".

include $(GDC_ROOT)/flow/gdc_1200_lp/config.mk

# Floorplan: scan flops and the fill's port region sized from the cells that
# it holds
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/gdc_1200_x4/floorplan_port_region.tcl

# Placement: the line cache's region over the cache block, and spare groups on
# a finer grid for the larger logic count
export PRE_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/gdc_1200_x4/place_first.tcl
export POST_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/gdc_1200_x4/place_spares.tcl
