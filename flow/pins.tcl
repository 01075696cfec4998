# Pins by edge: source interface west, output east, the rest south
# The first 1.0 layout placed its pins so, and flow/pin_table.tcl keeps them;
# the build no longer runs this script.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# The node memories stand flush with the north-west corner and block M4 there,
# so the west pins stay below them.
set node_height 21.6
set west_top [expr {$core_top - $node_height - 2.0}]
set_io_pin_constraint -region [list left:1-$west_top] -pin_names [port_names {src_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {pix_*}]

# South edge: APB in the west third, core clock and reset in the middle, test in the east third
set third [expr {$die_width / 3.0}]
set center [expr {$die_width / 2.0}]
set_io_pin_constraint -region [list bottom:1-[expr {$third - 1.0}]] -pin_names [port_names {apb_* pclk presetn}]
set_io_pin_constraint -region [list bottom:[expr {$center - 6.0}]-[expr {$center + 6.0}]] -pin_names [port_names {rst_n}]
set_io_pin_constraint -region [list bottom:[expr {2.0 * $third + 1.0}]-[expr {$die_width - 1.0}]] \
  -pin_names [port_names {scan_* test_mode}]

# The core clock enters at the middle of the south edge.
place_pin -pin_name clk -layer M5 -location [list $center 0] -pin_size {0.024 0.288} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2.0
