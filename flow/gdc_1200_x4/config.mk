# gdc_1200_x4 layout settings: the four-lane part of the 1.2 GHz grade
# (release 4.0). Release 2.1's settings in its outline and pins, with the
# changes below, each with its reason in doc/plan.rst, section "Four-lane
# part (release 4.0)".

include $(GDC_ROOT)/flow/gdc_1200_lp/config.mk

# Floorplan: scan flops and the fill's port region sized from the cells that
# it holds
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/gdc_1200_x4/floorplan_port_region.tcl

# Placement: spare groups on a finer grid for the larger logic count. The
# line cache's region (flow/gdc_1200_x4/place_first.tcl as the first
# placement hook) was tried in run gx4-a and left out: it crowded M6 over the
# cache rows to 1,921 congested edges at global route, against 71 without it.
export POST_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/gdc_1200_x4/place_spares.tcl
