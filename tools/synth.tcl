# Synthesis of gdc (gatesyn)
# gatesyn tools/synth.tcl OUT_DIR SDC STAGES FILES..
# STAGES is 1 to keep the inner stages for the equivalence check, else 0.

lassign $argv out_dir sdc_file stages
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 8

# Libraries at the slow corner, LVT first, macros last
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_128x64.lef]

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the
# smallest drive strengths crowd the routing.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers stay one to one with the source, with their own polarity, so that
# the layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is capped at a quarter of the cells. At the stock leakage price about a
# quarter came out SLVT, at this price under a tenth for the same slack.
set_layout_estimate -figures {leak_price 0.2}

# Modules stay only as groups of cells, so that every cell name begins with
# its unit and cells can be counted by unit. Logic is optimised across them.
set_keep_hierarchy -all -across

read_rtl -top gdc {*}$rtl_files
link_design gdc

# Clock gates are instantiated by hand, and some are always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc_file

# A grade may set synth_effort before sourcing this script.
set effort {}
if {[info exists synth_effort]} {
  set effort [list -effort $synth_effort]
}
if {$stages} {
  synthesize {*}$effort -stages $out_dir/stages
} else {
  synthesize {*}$effort
}

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/gdc.v
