# The line cache's region, then the first placement and the scan stitch
# The region needs the placed macros, and must stand before the first
# placement so that the chains are stitched where its cells will be.
source [file join $::env(GDC_ROOT) flow gdc_1200_x4 place_line_cache_region.tcl]
source [file join $::env(GDC_ROOT) flow scan_first.tcl]
