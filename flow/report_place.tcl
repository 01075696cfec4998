# Checks and timing of the placed design
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, then reports slow-corner timing and
# writes the placed DEF and netlist.

set root $::env(GDC_ROOT)
set results $::env(GDC_RESULTS)
set platform $::env(PLATFORM_DIR)
set faults 0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/3_place.odb

# Constraints, with every query that finds nothing recorded
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::gdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::gdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
# A grade of the block gives its own functional constraints.
if {[info exists ::env(GDC_FUNC_SDC)]} {
  read_sdc $::env(GDC_FUNC_SDC)
} else {
  read_sdc $root/constraints/func.sdc
}
foreach query $::unmatched {
  puts "FAULT: the constraint query '$query' matches nothing"
  incr faults
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock > constraints_check.rpt
set report [open constraints_check.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  puts "FAULT: check_setup\n$text"
  incr faults
}

# Macros: placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAULT: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT: macro [$inst getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAULT: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose -report_file_name placement_check.rpt} message]} {
  puts "FAULT: placement is not legal: $message"
  incr faults
}

# Supplies: every supply pin on a supply net, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAULT: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file power_grid_$net.rpt} message]} {
    puts "FAULT: supply $net: $message"
    incr faults
  }
}

# Timing at the slow corner
report_worst_slack -max -digits 1 > timing.rpt
report_tns -max -digits 1 >> timing.rpt
report_worst_slack -min -digits 1 >> timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> timing.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 > timing_hold.rpt

write_def gdc_placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} gdc_placed.v

if {$faults} {
  error "$faults faults in the placed design"
}
puts "placed design: no faults"
