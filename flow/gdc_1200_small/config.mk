# gdc_1200_small layout settings: the area derivative of the 1.2 GHz grade
# (release 3.0). Release 2.1's settings in the smaller outline, with the
# changes below, each with its reason in doc/plan.rst, section "Area
# derivative (release 3.0)".

include $(GDC_ROOT)/flow/gdc_1200_lp/config.mk

# Floorplan: release 2.1's pins in order on the new edges, and the fill's port
# region where those pins now stand
export FOOTPRINT_TCL = $(GDC_ROOT)/flow/gdc_1200_small/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/gdc_1200_small/floorplan_port_region.tcl
