# Spare groups on a grid of 9 x 6 windows
# The four-lane netlist has about a fifth more logic cells than 2.1's, and
# 2.1's 8 x 5 windows would give 0.7% spares, under the floorplan check's
# 0.8%. The spare script runs unchanged with the finer grid: its closing call
# is held back until the grid is set.
set script [file join $::env(GDC_ROOT) flow spares.tcl]
set handle [open $script]
set text [read $handle]
close $handle

set call [string last "\nspares::insert" $text]
if {$call < 0} {
  error "place_spares: no closing call to spares::insert in $script"
}
eval [string range $text 0 $call]

set spares::columns 9
set spares::rows 6
spares::insert
