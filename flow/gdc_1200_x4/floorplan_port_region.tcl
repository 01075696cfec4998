# Scan flops, then the fill's west port region sized from its cells
# 3.0's script swaps the flops, walks the cone from src_beat_valid and
# src_req_ready to the fill's first registers and centres a 26 x 17.92 um
# region on the two pins. That box held about 40 um2 of cells, so here it is
# cut to a square that holds them at half density after repair, which grew
# this group by about 1.4 times in 2.0.
source [file join $::env(GDC_ROOT) flow gdc_1200_small floorplan_port_region.tcl]

set cell_area 0
foreach inst $members {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set density 0.35
set side [expr {max(6.0, sqrt($cell_area / $density))}]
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
