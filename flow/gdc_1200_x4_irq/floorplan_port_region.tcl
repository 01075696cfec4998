# Scan flops, then the fill's west port region sized from its cells
# 3.0's script swaps the flops and finds the cone from src_beat_valid and
# src_req_ready to the fill's first registers. 4.0 held that cone at 35% of
# its box at synthesis, for 2.0's growth of 1.39 times, but the cone grew only
# 1.02 times to placement and 1.11 times to the routed database, and the box
# stood at 36% placed and 39% routed, about half the 61 to 71% of the placed
# windows around it. Here the box holds the cone, grown by 4.0's 1.11, at
# 70%, which is 63% of the synthesized cells.
source [file join $::env(GDC_ROOT) flow gdc_1200_small floorplan_port_region.tcl]

set cell_area 0
foreach inst $members {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set growth 1.11
set density 0.70
set side [expr {max(6.0, sqrt($cell_area * $growth / $density))}]
set row_height 0.27
set site_width 0.054
set height [expr {ceil($side / $row_height) * $row_height}]
set depth [expr {ceil($side / $site_width) * $site_width}]

set half [ord::microns_to_dbu [expr {$height / 2.0}]]
set bottom [expr {max([$core yMin], $center - $half)}]
set top [expr {min([$core yMax], $bottom + [ord::microns_to_dbu $height])}]
set right [expr {[$core xMin] + [ord::microns_to_dbu $depth]}]

# A region's box cannot be resized, so the region is built anew
foreach inst $members {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block fill_west_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom $right $top
set group [odb::dbGroup_create $region fill_west_ports]
foreach inst $members {
  $group addInst $inst
}
puts [format "port_region: %d cells, %.1f um2, in %.2f x %.2f um at the west pins from %.2f to %.2f um" \
  [llength $members] $cell_area $depth $height [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
