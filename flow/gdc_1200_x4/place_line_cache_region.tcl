# Region for the line cache's cells over the cache block and a strip east of it
# Left alone, the placer lets the curve check into the corridor and pushes the
# line cache's own logic east of the block, which lengthens its macro paths and
# the stall's reach. The region spans the block from the south to the north
# core edge and a strip east of it, sized so that the line cache's cells fill
# the rows inside at the given density after the growth of scan and repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set density 0.7
set growth 1.2
set halo [ord::microns_to_dbu 2.0]

set left {}
set right {}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend left [$box xMin]
  lappend right [$box xMax]
  set width [expr {[ord::dbu_to_microns [$box xMax]] - [ord::dbu_to_microns [$box xMin]] + 4.0}]
  set height [expr {[ord::dbu_to_microns [$box yMax]] - [ord::dbu_to_microns [$box yMin]] + 2.0}]
  set macro_area [expr {$macro_area + $width * $height}]
}
if {[llength $left] != 8} {
  error "line_cache_region: found [llength $left] cache macros, expected 8"
}
set block_left [expr {[tcl::mathfunc::min {*}$left] - $halo}]
set block_right [expr {[tcl::mathfunc::max {*}$right] + $halo}]

set members {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match u_line_cache.* [$inst getName]]} {
    continue
  }
  lappend members $inst
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Rows free of the macros and their halos over the block, then the strip
set core_height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set block_rows [expr {[ord::dbu_to_microns [expr {$block_right - $block_left}]] * $core_height - $macro_area}]
set needed [expr {$cell_area * $growth / $density}]
set strip [expr {max(0.0, ($needed - $block_rows) / $core_height)}]
set site_width 0.054
set strip [expr {ceil($strip / $site_width) * $site_width}]
set region_right [expr {min([$core xMax], $block_right + [ord::microns_to_dbu $strip])}]

set region [odb::dbRegion_create $block line_cache]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $block_left [$core yMin] $region_right [$core yMax]
set group [odb::dbGroup_create $region line_cache]
foreach inst $members {
  $group addInst $inst
}
puts [format "line_cache_region: %d cells, %.1f um2; %.1f um2 of rows over the block, strip %.2f um, x %.2f to %.2f um" \
  [llength $members] $cell_area $block_rows $strip [ord::dbu_to_microns $block_left] [ord::dbu_to_microns $region_right]]
