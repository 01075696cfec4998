# Stall and tile-setup broadcast nets at one corner
# Writes one line per driver group to GDC_STALL_OUT:
#   group drivers endpoints latest_ps latest_endpoint setup_ps hold_ps memory_enables

set root $::env(GDC_ROOT)
set platform $::env(PLATFORM_DIR)
set corner $::env(GDC_CORNER)
set layout $::env(GDC_LAYOUT)
set wires $::env(GDC_WIRES)
set out_file $::env(GDC_STALL_OUT)

# Libraries of the corner
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  error "stall_report: unknown corner $corner"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
foreach vt {LVT SLVT} {
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_[dict get $corner_libs $corner]_nldm_2*.lib*]]
  if {![llength $libs]} {
    error "stall_report: no $vt libraries for the $corner corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# The memories have one typical view, used at both corners.
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# Constraints and parasitics. Once the clock trees are built the functional
# constraints propagate the clocks themselves.
if {$wires ne "placement"} {
  set ::clock_tree_built 1
}
# A grade of the block gives its own functional constraints.
if {[info exists ::env(GDC_FUNC_SDC)]} {
  read_sdc $::env(GDC_FUNC_SDC)
} else {
  read_sdc $root/constraints/func.sdc
}
if {[file exists $root/flow/rc.tcl]} {
  source $root/flow/rc.tcl
} else {
  source $platform/setRC.tcl
}
switch $wires {
  placement { estimate_parasitics -placement }
  spef { read_spef $::env(GDC_SPEF) }
  extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
  default { error "stall_report: unknown wires $wires" }
}

# Endpoints: clock gate enables, memory enables and lane pins
set gate_enables {}
set macro_enables {}
set lane_pins {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} {
    lappend gate_enables {*}[get_pins -of_objects $cell -filter "direction == input"]
  } elseif {$reference eq "fakeram7_128x64" || $reference eq "fakeregfile_128x64"} {
    lappend macro_enables {*}[get_pins -of_objects $cell -filter "direction == input"]
  } elseif {[string match "g_lane\\\[*" $name]} {
    lappend lane_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set gate_enables [lsearch -all -inline -regexp [lmap pin $gate_enables { get_full_name $pin }] {/ENA$}]
set write_enables [lsearch -all -inline -regexp $gate_enables {^u_line_cache\.u_bank_[a-z0-9]+\.u_gate_write\..*/ENA$}]
set macro_enables [lsearch -all -inline -regexp [lmap pin $macro_enables { get_full_name $pin }] {/(ce_in|ren_in)$}]
set lane_pins [lmap pin $lane_pins { get_full_name $pin }]
puts "stall_report: [llength $gate_enables] clock gate enables, [llength $macro_enables] memory enables,\
  [llength $write_enables] memory write gate enables, [llength $lane_pins] lane inputs"
if {![llength $gate_enables] || [llength $macro_enables] != 10 || ![llength $lane_pins]} {
  error "stall_report: endpoints not found"
}

# Registers among the cells that match a name pattern
proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

# Latest arrival and worst slacks of every path from the drivers to the endpoints
proc measure {drivers endpoints} {
  set endpoint_set [dict create]
  foreach pin $endpoints {
    dict set endpoint_set $pin 1
  }
  set reached [dict create]
  set latest ""
  set latest_endpoint "-"
  set setup ""
  set hold ""
  foreach delay {max min} {
    set paths [find_timing_paths -from $drivers -path_delay $delay -group_path_count 200000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $endpoint_set $endpoint]} {
        continue
      }
      set slack [get_property $path slack]
      if {$delay eq "max"} {
        dict set reached $endpoint 1
        set arrival [get_property $path arrival]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
          set latest_endpoint $endpoint
        }
        if {$setup eq "" || $slack < $setup} {
          set setup $slack
        }
      } elseif {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
  }
  set macros [lsearch -all -inline -regexp [dict keys $reached] {/(ce_in|ren_in)$|^u_line_cache\.u_bank_[a-z0-9]+\.u_gate_write\..*/ENA$}]
  if {![llength $macros]} {
    set macros "-"
  }
  return [lmap value [list [dict size $reached] $latest $latest_endpoint $setup $hold [join $macros ,]] {
    expr {$value eq "" ? "-" : $value}
  }]
}

set out [open $out_file w]

# Stall cause replicas
foreach cause {skid fill conflict} {
  foreach region {w m e} {
    set group stall_${cause}_$region
    set drivers [registers u_stall_ctrl.${group}*]
    if {![llength $drivers]} {
      puts $out [join [list $group 0 0 - - - - -] "\t"]
      continue
    }
    set figures [measure $drivers [concat $gate_enables $macro_enables]]
    puts $out [join [concat $group [llength $drivers] $figures] "\t"]
  }
}

# Cache writes obey no stall. Their enables come from the fill's write
# registers, and on a grade with write gates they end at those gates.
set drivers [concat [registers u_fill.cache_wen*] [registers u_fill.cache_wbank*]]
if {[llength $write_enables]} {
  set figures [measure $drivers $write_enables]
} else {
  set figures [list 0 - - - - -]
}
puts $out [join [concat cache_write [llength $drivers] $figures] "\t"]

# Tile-setup broadcast registers. coord_jump is decoded from several tile setup
# registers, so it is covered by the paths from every register of the unit.
foreach field {row_origin row_gradient beat_step box_ ""} {
  set drivers [registers u_tile_setup.${field}*]
  if {$field eq ""} {
    set field all_registers
  }
  if {![llength $drivers]} {
    puts $out [join [list $field 0 0 - - - - -] "\t"]
    continue
  }
  set figures [measure $drivers $lane_pins]
  puts $out [join [concat $field [llength $drivers] $figures] "\t"]
}
close $out
puts "stall_report: $corner corner written to $out_file"
