# Timing of one layout stage at both corners
# Setup at the slow corner, hold at both, the clock trees and the cell area,
# with wires estimated from placement or global routes, or extracted.

set results $::env(GDC_RESULTS)
set platform $::env(PLATFORM_DIR)
set stage $::env(GDC_STAGE)
set wires $::env(GDC_WIRES)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
set_propagated_clock [all_clocks]
source $::env(GDC_ROOT)/flow/rc.tcl

switch $wires {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage.spef
    read_spef $stage.spef
  }
  default { error "report_stage: unknown wires $wires" }
}

report_worst_slack -max -digits 1 > timing.rpt
report_tns -max -digits 1 >> timing.rpt
report_worst_slack -min -digits 1 >> timing.rpt
report_tns -min -digits 1 >> timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1 >> timing.rpt
}
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 > timing_hold.rpt
report_clock_skew -digits 1 > clocks.rpt
report_clock_skew -hold -digits 1 >> clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > electrical.rpt
report_design_area > area.rpt
