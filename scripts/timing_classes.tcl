# Setup endpoints of a routed database against another set of constraints
# Reads the layout with its parasitics (or, with GDC_SPEF empty, wires
# estimated from placement, or none for a synthesized netlist) at the slow corner and writes one line per
# endpoint whose worst setup slack is below GDC_SLACK_MAX (ps) to GDC_PATHS_OUT:
#   slack_ps  startpoint  endpoint  cell_levels  largest_fanout  fanout_pin  arrival_ps  required_ps
# scripts/timing_classes.py sorts the lines into classes by unit and cause.

set platform $::env(PLATFORM_DIR)
set layout $::env(GDC_LAYOUT)
set spef $::env(GDC_SPEF)
set sdc $::env(GDC_SDC_FILE)
set slack_max $::env(GDC_SLACK_MAX)
set out_file $::env(GDC_PATHS_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} elseif {[file extension $layout] eq ".v"} {
  # a synthesized netlist: ideal clocks and no wires
  read_verilog $layout
  link_design gdc
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $sdc
source $::env(GDC_ROOT)/flow/rc.tcl
if {[file extension $layout] eq ".v"} {
  puts "timing_classes: no wires on a synthesized netlist"
} elseif {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

report_worst_slack -max -digits 1
report_tns -max -digits 1

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max]
set out [open $out_file w]
set count 0
foreach path $paths {
  set levels 0
  set fanout_max 0
  set fanout_pin -
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout_max} {
          set fanout_max $loads
          set fanout_pin [get_full_name $pin]
        }
      }
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [format %.1f [get_property $path slack]]
  # a path end without a data arrival (such as a check at a memory pin
  # without a setup arc) still has its slack, and gives "-" here
  if {[catch {set arrival [format %.1f [get_property $path arrival]]}]} {
    set arrival -
  }
  if {[catch {set required [format %.1f [get_property $path required]]}]} {
    set required -
  }
  puts $out [join [list $slack $start $end $levels $fanout_max $fanout_pin $arrival $required] "\t"]
  incr count
}
close $out
puts "timing_classes: $count endpoints below $slack_max ps written to $out_file"
