# Scan flops, then a region for the fill's west port paths
source [file join $::env(GDC_ROOT) flow scan_swap.tcl]

# The fill's request and beat control has 381 ps from src_beat_valid and
# src_req_ready at 833 ps. Left to itself the placer puts it beside the line
# cache, 130 um from those pins, so its registers and the logic between the
# pins and them are held in a region at the pins. Only fill cells are taken,
# and the cone stops at registers and clock gates.
set block [ord::get_db_block]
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
foreach port {src_beat_valid src_req_ready} {
  lappend nets [[$block findBTerm $port] getNet]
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

# West edge, centred on the handshake pins (y 38.9 to 46 um)
set region [odb::dbRegion_create $block fill_west_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu 1.08] [ord::microns_to_dbu 28.0] \
  [ord::microns_to_dbu 19.0] [ord::microns_to_dbu 54.0]
set group [odb::dbGroup_create $region fill_west_ports]
foreach inst $members {
  $group addInst $inst
}
puts "port_region: [llength $members] fill cells, $registers of them registers, held at the west pins"
