# Hand-off timing view of one corner, or the abstract
# Each corner is written in a session of its own: with several corners loaded
# the fast view takes the slow clock-to-output. The constraints are read
# without set_driving_cell, which would add the port driver's delay to every
# arc of the view.

set platform $::env(PLATFORM_DIR)
set final $::env(GDC_FINAL)
set corner $::env(GDC_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_db $final/gdc.odb

if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $final/views/gdc.lef
  exit
}

foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set source [open $final/gdc.sdc]
set constraints [open $final/views/gdc_no_driver.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $final/views/gdc_no_driver.sdc
set_propagated_clock [all_clocks]
read_spef $final/gdc.spef
write_timing_model -library_name gdc_$corner $final/views/gdc_$corner.lib
