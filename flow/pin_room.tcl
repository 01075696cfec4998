# Room at the macro pins
# The rows within the halo are cut at the floorplan. Beyond it, a strip on the
# pin side of each macro is held at half density through global placement, so
# that hold buffers at the macro inputs find room later. The strips go again
# before detailed placement, which would count the taps under them as faults.

set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [ord::microns_to_dbu 6.0]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + $strip, [$core xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - $strip, [$core xMin])}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
  incr strips
}
puts "pin_room: $strips strips at half density"
