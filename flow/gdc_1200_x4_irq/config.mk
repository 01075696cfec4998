# gdc_1200_x4_irq layout settings: the four-lane part with the interrupt
# (release 5.0). Release 4.0's settings in its outline and pins, with the
# changes below.

include $(GDC_ROOT)/flow/gdc_1200_x4/config.mk

# Constraints with the irq output
export SDC_FILE = $(GDC_ROOT)/constraints/gdc_1200_x4_irq/func.sdc
export GDC_SDC = $(GDC_ROOT)/constraints/gdc_1200_x4_irq/layout.sdc

# Floorplan: 4.0's pins and irq among the APB pins, then the scan flops and
# the fill's port region sized from 4.0's placed occupancy
export FOOTPRINT_TCL = $(GDC_ROOT)/flow/gdc_1200_x4_irq/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/gdc_1200_x4_irq/floorplan_port_region.tcl

# Clock tree: the builder's targets are set in a hook of the tree stage, so
# that a change of them redoes that stage and not the placement.
export PRE_CTS_TCL = $(GDC_ROOT)/flow/gdc_1200_x4_irq/cts_targets.tcl
