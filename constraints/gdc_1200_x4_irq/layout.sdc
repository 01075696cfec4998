# gdc_1200_x4_irq constraints for the layout flow (units ps and fF)
# These are the functional constraints with scan_en left free, so the scan
# shift paths between neighbouring flops get hold repair as well. Shift setup
# at the core period is stricter than at the shift period.

source [file join [file dirname [info script]] func.sdc]

# Scan shift paths are timed alongside the functional ones.
unset_case_analysis [get_ports scan_en]
