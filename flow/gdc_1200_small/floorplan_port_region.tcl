# Scan flops, then a region for the fill's west port paths
source [file join $::env(GDC_ROOT) flow scan_swap.tcl]

# As in release 2.1, the fill's request and beat control between
# src_beat_valid, src_req_ready and its first registers is held at those pins.
# The region is 26 um tall and 17.9 um deep, centred on the two pins wherever
# the pin script put them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    dict set sequential [$inst getName] 1
  }
}

set members {}
set registers 0
set nets {}
set pin_y {}
foreach port {src_beat_valid src_req_ready} {
  set bterm [$block findBTerm $port]
  lappend nets [$bterm getNet]
  set box [$bterm getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name] || ![string match u_fill.* $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $sequential $name]} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend members $inst
        incr registers
      }
      continue
    }
    lappend members $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set center [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set half [ord::microns_to_dbu 13.0]
set bottom [expr {max([$core yMin], $center - $half)}]
set top [expr {min([$core yMax], $bottom + 2 * $half)}]
set region [odb::dbRegion_create $block fill_west_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [expr {[$core xMin] + [ord::microns_to_dbu 17.92]}] $top
set group [odb::dbGroup_create $region fill_west_ports]
foreach inst $members {
  $group addInst $inst
}
puts "port_region: [llength $members] fill cells, $registers of them registers, held at the west pins from\
  [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns $top] um"
