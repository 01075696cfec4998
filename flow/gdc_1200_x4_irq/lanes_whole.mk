# Layout trial: release 5.0's settings with each lane held whole in a band of
# its own between the cache block and the east pins

include $(GDC_ROOT)/flow/gdc_1200_x4_irq/config.mk

export PRE_GLOBAL_PLACE_TCL = $(GDC_ROOT)/flow/gdc_1200_x4_irq/place_first.tcl
