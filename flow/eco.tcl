# Timing ECO on the routed database
# Extracted timing at both corners decides the repair: setup at the slow
# corner, hold at the fast one, each to its own margin. Only the nets whose
# pins the repair touched are routed again.

set platform $::env(PLATFORM_DIR)
set final $::env(GDC_FINAL)
set out $::env(GDC_ECO)
set setup_margin $::env(GDC_SETUP_MARGIN)
set hold_margin $::env(GDC_HOLD_MARGIN)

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
read_db $final/gdc.odb
read_sdc $final/gdc.sdc
set_propagated_clock [all_clocks]
source $::env(GDC_ROOT)/flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $platform/fastroute.tcl

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name
  read_spef $name
}

extract $out/before.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "eco: nothing to repair"
  exit
}

# Repair with the filler cells out, then route what changed
remove_fillers
global_route -start_incremental
if {$hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set fillers {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
filler_placement $fillers
global_connect
check_placement

write_db $out/gdc.odb
write_def $out/gdc.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/gdc.v
extract $out/gdc.spef
puts "eco: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
