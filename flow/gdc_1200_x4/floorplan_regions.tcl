# Scan flops and placement regions
source [file join $::env(GDC_ROOT) flow gdc_1200_x4 floorplan_port_region.tcl]
source [file join $::env(GDC_ROOT) flow gdc_1200_x4 floorplan_line_cache_region.tcl]
