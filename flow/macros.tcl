# Memory placement
# The eight cache macros fill the middle third: row bank 0 flush with the north
# edge, row bank 1 flush with the south edge. In each row the Y and C macro of a
# word bank face each other across the channel (Y mirrored with pins east, C
# unmirrored with pins west), and the two pairs stand back to back. The node
# macros sit flush with the north edge in the west third, pins east.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel 8.0
set node_gap 10.0

set cache {}
set node {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    fakeregfile_128x64 { lappend cache $inst }
    fakeram7_128x64 { lappend node $inst }
    default { error "macros: unexpected macro [$inst getName] of [$master getName]" }
  }
}
foreach inst [concat $cache $node] {
  puts "macros: found [$inst getName] ([[$inst getMaster] getName])"
}
if {[llength $cache] != 8 || [llength $node] != 2} {
  error "macros: found [llength $cache] cache and [llength $node] node macros, expected 8 and 2"
}

# Snap a coordinate in um to the placement sites, rounding down
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# place_macro puts the pins on their tracks and may round a north-flush macro
# past the core edge, so such a macro steps down one M4 pitch.
proc place_in_core {inst x y orient core} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  set box [$inst getBBox]
  puts "macros: [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient"
}
set site_width 0.054

# Cache banks: u_bank_<y|c><row bank><word bank>
set cache_master [[lindex $cache 0] getMaster]
set cache_width [ord::dbu_to_microns [$cache_master getWidth]]
set cache_height [ord::dbu_to_microns [$cache_master getHeight]]
# The two pairs stand back to back one site apart. Snapped to the sites, an
# exact abutment would leave a 10 nm sliver between their obstructions, which
# breaks M1 to M3 spacing.
set block_width [expr {4 * $cache_width + 2 * $channel + $site_width}]
set block_left [on_grid [expr {($core_left + $core_right - $block_width) / 2.0}] $site_width]
foreach inst $cache {
  if {![regexp {u_bank_([yc])([01])([01])} [$inst getName] -> kind row word]} {
    error "macros: cannot tell the bank of [$inst getName]"
  }
  set pair_left [expr {$block_left + $word * (2 * $cache_width + $channel + $site_width)}]
  if {$kind eq "y"} {
    set x $pair_left
    set orient MY
  } else {
    set x [expr {$pair_left + $cache_width + $channel}]
    set orient R0
  }
  if {$row == 0} {
    set y [expr {$core_top - $cache_height}]
  } else {
    set y $core_bottom
  }
  place_in_core $inst [on_grid $x $site_width] $y $orient $core
}

# Node rows: u_ram<index>
set node_master [[lindex $node 0] getMaster]
set node_width [ord::dbu_to_microns [$node_master getWidth]]
set node_height [ord::dbu_to_microns [$node_master getHeight]]
foreach inst $node {
  if {![regexp {u_ram([01])} [$inst getName] -> index]} {
    error "macros: cannot tell the row of [$inst getName]"
  }
  set x [on_grid [expr {$core_left + $index * ($node_width + $node_gap)}] $site_width]
  set y [expr {$core_top - $node_height}]
  place_in_core $inst $x $y MY $core
}

