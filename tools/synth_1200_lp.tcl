# Synthesis of gdc_1200_lp, the power recovery of the 1.2 GHz grade (gatesyn)
# gatesyn tools/synth_1200_lp.tcl OUT_DIR SDC STAGES FILES..
# The grade's clock gates and held operands fill 1.0's fixed outline, whose
# utilization must stay within half a point of 54%. At the balanced goal the
# netlist of the mended RTL came to 54.76%, and the area goal gives 54.32%
# with the worst slack estimate of the earlier netlists, so this grade builds
# for area and leaves the rest of the 833 ps script as it is.
set synth_effort high

rename synthesize synthesize_balanced
proc synthesize {args} {
  synthesize_balanced -goal area {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
