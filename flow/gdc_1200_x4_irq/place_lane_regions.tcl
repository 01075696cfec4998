# Regions that hold each lane whole between the cache block and the east pins
# Left alone, the placer splits every lane: its coordinate and tap stages go
# to tile setup in the south-west and its filter stages to the output packer
# in the east. Here each lane gets a band of its own, stacked from the south
# core edge with lane 0 lowest, from the cache block's east halo to a strip
# left free at the east edge for the output packer. A band is as tall as its
# lane's cells need at the given density after the growth of scan and
# repair, rounded up to whole rows.
namespace eval lane_regions {}
set block [ord::get_db_block]
set core [$block getCoreArea]
set density 0.7
set growth 1.2
set halo [ord::microns_to_dbu 2.0]
set row_height 0.27
set site_width 0.054

set right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend right [[$inst getBBox] xMax]
  }
}
if {[llength $right] != 8} {
  error "lane_regions: found [llength $right] cache macros, expected 8"
}
set west [expr {[tcl::mathfunc::max {*}$right] + $halo}]

# Cells of each lane and of the output packer
set members [dict create]
set lane_area [dict create]
set packer_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend members $lane $inst
    if {![dict exists $lane_area $lane]} {
      dict set lane_area $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
  } elseif {[string match u_out_pack.* $name]} {
    set packer_area [expr {$packer_area + $area}]
  }
}
if {[dict size $members] != 4} {
  error "lane_regions: found [dict size $members] lanes, expected 4"
}

# Top-level logic between the lanes
# The logic that joins one lane's registers to another's (the tap skip and
# position compares) is synthesized at the top level. Left out of the
# regions it is pushed to their edges, which added some 80 um to those paths
# in the first trial, so each such cell goes into the band of the lane that
# it feeds. It is found as the top-level gates reached forwards from every
# lane and backwards from that lane.
proc lane_regions::top_gate {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]
                && ![regexp {^(u_|g_lane)} $name]}]
}

set reached [dict create]
set front {}
dict for {lane insts} $members {
  lappend front {*}$insts
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        set gate [$sink getInst]
        if {[$sink isInputSignal] && ![dict exists $reached [$gate getName]] && [lane_regions::top_gate $gate]} {
          dict set reached [$gate getName] 1
          lappend next $gate
        }
      }
    }
  }
  set front $next
}

set taken [dict create]
set glue_area 0
foreach lane [lsort -integer [dict keys $members]] {
  set front [dict get $members $lane]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          set gate [$source getInst]
          set name [$gate getName]
          if {[$source isOutputSignal] && [dict exists $reached $name] && ![dict exists $taken $name]} {
            dict set taken $name 1
            dict lappend members $lane $gate
            set master [$gate getMaster]
            set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
            set glue_area [expr {$glue_area + $area}]
            lappend next $gate
          }
        }
      }
    }
    set front $next
  }
}
puts [format "lane_regions: %d top-level gates between the lanes, %.1f um2" [dict size $taken] $glue_area]

# The packer's strip is as wide as the stack's height leaves its cells at
# the same density, and never under 6 um.
set span [ord::dbu_to_microns [expr {[$core xMax] - $west}]]
set needed [expr {$packer_area * $growth / $density}]
dict for {lane area} $lane_area {
  set needed [expr {$needed + $area * $growth / $density}]
}
set stack [expr {$needed / $span}]
set strip [expr {max(6.0, $packer_area * $growth / $density / $stack)}]
set strip [expr {ceil($strip / $site_width) * $site_width}]
set east [expr {[$core xMax] - [ord::microns_to_dbu $strip]}]
set width [ord::dbu_to_microns [expr {$east - $west}]]

set bottom [$core yMin]
foreach lane [lsort -integer [dict keys $members]] {
  set height [expr {[dict get $lane_area $lane] * $growth / $density / $width}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set top [expr {$bottom + [ord::microns_to_dbu $height]}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  puts [format "lane_regions: lane %d, %d cells, %.1f um2, x %.2f to %.2f um, y %.2f to %.2f um" $lane \
    [llength [dict get $members $lane]] [dict get $lane_area $lane] [ord::dbu_to_microns $west] \
    [ord::dbu_to_microns $east] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
  set bottom $top
}
puts [format "lane_regions: packer strip %.2f um for %.1f um2" $strip $packer_area]
