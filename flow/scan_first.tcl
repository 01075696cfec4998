# Room at the macro pins, a first placement, and the scan stitch
# A quick placement by wire length alone puts the flops in place, so that the
# chains are stitched before the main placement. That placement then sees the
# scan wires and spreads the cells where they crowd.
set flow_dir [file dirname [info script]]
source $flow_dir/pin_room.tcl

global_placement -density $::env(PLACE_DENSITY)
source $flow_dir/scan_stitch.tcl
