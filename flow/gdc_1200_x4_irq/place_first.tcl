# The lane regions, then the first placement and the scan stitch
# The regions need the placed macros, and must stand before the first
# placement so that the chains are stitched where the lanes' cells will be.
source [file join $::env(GDC_ROOT) flow gdc_1200_x4_irq place_lane_regions.tcl]
source [file join $::env(GDC_ROOT) flow scan_first.tcl]
