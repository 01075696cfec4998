# Synthesis of gdc_1200, the 1.2 GHz grade (gatesyn)
# gatesyn tools/synth_1200.tcl OUT_DIR SDC STAGES FILES..
# The script of release 1.0 at high effort. At medium effort the 833 ps
# netlist grew the evaluator by 6% and filled the fixed outline to 54.7%;
# high effort, which keeps the better of two builds, gave 54.3%.

set synth_effort high
source [file join [file dirname [info script]] synth.tcl]
