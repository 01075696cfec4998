# Synthesis trial of release 3.0: gdc_1200 with clock gates on the enable flops (gatesyn)
# gatesyn tools/synth_1200_gating_trial.tcl OUT_DIR SDC STAGES FILES..
# The script of release 2.1, where a flop that holds on an enable is clocked
# through a gate of the kit in place of its hold multiplexer.

set synth_effort high
set_clock_gating -cells ICGx1_ASAP7_75t_L
source [file join [file dirname [info script]] synth.tcl]

# The proof of the gates needs hints beside the stages.
if {$stages} {
  write_hints $out_dir/hints
}
