# ECO 1: the spliced DEF becomes the release 1.1 database, netlist and parasitics
set platform $::env(PLATFORM_DIR)
set out $::env(GDC_ECO1)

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
read_def $out/gdc.def
read_sdc $::env(GDC_SDC)
set_propagated_clock [all_clocks]
source $::env(GDC_ROOT)/flow/rc.tcl

# Wiring of the whole design, by metal alone
set faults [check_wiring]
puts "eco1: wiring faults $faults"

write_db $out/gdc.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/gdc.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/gdc.spef
read_spef $out/gdc.spef

# Timing of the new paths and of the whole block, at both corners
set new_cells [get_cells {spare_g02_* spare_g11_* spare_g13_*}]
report_checks -through $new_cells -path_delay max -corner slow -format full_clock_expanded -digits 1 > $out/eco_paths_setup.rpt
report_checks -through $new_cells -path_delay min -corner fast -format full_clock_expanded -digits 1 > $out/eco_paths_hold.rpt
report_checks -to [get_pins {spare_g11_flop/D spare_g13_flop/D}] -path_delay min -corner fast -group_path_count 2 \
  -format full_clock_expanded -digits 1 >> $out/eco_paths_hold.rpt
puts "eco1: setup slow [format %.1f [worst_slack -max -corner slow]] ps, hold fast [format %.1f [worst_slack -min -corner fast]] ps"
foreach pin {spare_g11_flop/D spare_g13_flop/D u_apb_regs.apb_prdata[4]$_DFF_P_/D} {
  set max [get_property [get_pins $pin] slack_max]
  set min [get_property [get_pins $pin] slack_min]
  puts "eco1: $pin setup [format %.1f $max] ps, hold [format %.1f $min] ps"
}
