# M5 keep-out along the memory pin edges
# The memory pins are 24 nm squares on M4 with the memory's own supply bars
# 24 nm behind them. A via dropped onto a pin from an M5 track over it gets an
# M4 patch that reaches those bars, which left shorts and spacing faults at
# three of the four cache channel edges. An M5 obstruction 30 nm deep over
# each pin edge makes the router leave the pins on M4 and go up outside.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set depth [ord::microns_to_dbu 0.030]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  if {$west >= $east} {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $layer [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "pin_access: [$inst getName] pins [expr {$west >= $east ? "west" : "east"}]"
}
