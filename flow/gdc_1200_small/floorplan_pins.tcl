# Pins of release 2.1 moved onto the smaller outline
# Each pin keeps its edge, layer, size and place in the order along its edge.
# Pins that stood at the 0.096 um pitch keep it, and only the wider gaps
# between groups shrink, so the pins fit the shorter edges. The west pins stay
# below the node macros as before, and the south edge is mapped in two halves
# about clk, which stays at its center.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set pitch 0.096

# The outline that the pin table was made in
set frame [open [file join $::env(GDC_ROOT) flow outline.mk]]
foreach line [split [read $frame] \n] {
  regexp {^export DIE_AREA = 0 0 (\S+) (\S+)} $line -> old_width old_height
  regexp {^export CORE_AREA = \S+ \S+ \S+ (\S+)} $line -> old_core_top
}
close $frame

set node_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_128x64] getHeight]]
set old_west_top [expr {$old_core_top - $node_height - 2.0}]
set west_top [expr {$core_top - $node_height - 2.0}]

# Table of release 2.1 pins by edge
set table [open [file join $::env(GDC_ROOT) flow pin_table.tcl]]
set edges [dict create west {} east {} south {}]
set count 0
foreach line [split [read $table] \n] {
  if {![string match place_pin* $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (M[0-9]) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
          $line -> name layer x y size_x size_y]} {
    error "pins: cannot read the table line '$line'"
  }
  if {$x < 0.5} {
    set edge west
    set position $y
  } elseif {$x > $old_width - 0.5} {
    set edge east
    set position $y
  } elseif {$y < 0.5} {
    set edge south
    set position $x
  } else {
    error "pins: $name lies on no west, east or south edge of the table's outline"
  }
  dict lappend edges $edge [list $position $name $layer $size_x $size_y]
  incr count
}
close $table

# Positions within [low, high] go to [new_low, new_high]; gaps at the pitch stay
proc map_span {pins low high new_low new_high pitch} {
  set pins [lsort -real -index 0 $pins]
  set fixed 0.0
  set previous {}
  foreach pin $pins {
    set position [lindex $pin 0]
    if {$previous ne {}} {
      set fixed [expr {$fixed + min($position - $previous, $pitch)}]
    }
    set previous $position
  }
  set scale [expr {($new_high - $new_low - $fixed) / ($high - $low - $fixed)}]
  if {$scale <= 0 || $scale > 1.0} {
    error "pins: [llength $pins] pins do not fit between $new_low and $new_high (scale $scale)"
  }
  set mapped {}
  set previous {}
  foreach pin $pins {
    set position [lindex $pin 0]
    if {$previous eq {}} {
      set new [expr {$new_low + ($position - $low) * $scale}]
    } else {
      set gap [expr {$position - $previous}]
      set step [expr {min($gap, $pitch)}]
      set new [expr {[lindex $mapped end 0] + $step + ($gap - $step) * $scale}]
    }
    set previous $position
    lappend mapped [lreplace $pin 0 0 $new]
  }
  return $mapped
}

# Snap to the layer's tracks in order, at least one pitch apart
proc snap_to_tracks {pins tracks pitch} {
  set placed {}
  set last -1e9
  foreach pin $pins {
    set wanted [expr {max([lindex $pin 0], $last + $pitch - 0.001)}]
    set best {}
    foreach track $tracks {
      if {$track >= $wanted - 0.024} {
        set best $track
        break
      }
    }
    if {$best eq {} || $best < $last + $pitch - 0.001} {
      foreach track $tracks {
        if {$track >= $last + $pitch - 0.001} {
          set best $track
          break
        }
      }
    }
    if {$best eq {}} {
      error "pins: no track left for [lindex $pin 1]"
    }
    set last $best
    lappend placed [lreplace $pin 0 0 $best]
  }
  return $placed
}

proc track_list {block tech layer axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer"
  }
  set tracks {}
  foreach coordinate [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    lappend tracks [ord::dbu_to_microns $coordinate]
  }
  return [lsort -real $tracks]
}

# West and east on M4, south on M5
set west [map_span [dict get $edges west] 0.0 $old_west_top 0.0 $west_top $pitch]
set east [map_span [dict get $edges east] 0.0 $old_height 0.0 $height $pitch]
set old_center [expr {$old_width / 2.0}]
set center [expr {$width / 2.0}]
set south_low {}
set south_high {}
foreach pin [dict get $edges south] {
  if {[lindex $pin 1] eq "clk"} {
    set clock_pin $pin
  } elseif {[lindex $pin 0] < $old_center} {
    lappend south_low $pin
  } else {
    lappend south_high $pin
  }
}
set south [concat \
  [map_span $south_low 0.0 [expr {$old_center - $pitch}] 0.0 [expr {$center - $pitch}] $pitch] \
  [list [lreplace $clock_pin 0 0 $center]] \
  [map_span $south_high [expr {$old_center + $pitch}] $old_width [expr {$center + $pitch}] $width $pitch]]

set m4 [track_list $block $tech M4 y]
set m5 [track_list $block $tech M5 x]
set placed 0
foreach {edge pins tracks} [list west $west $m4 east $east $m4 south $south $m5] {
  set pins [snap_to_tracks $pins $tracks $pitch]
  foreach pin $pins {
    lassign $pin position name layer size_x size_y
    switch $edge {
      west { set location [list [expr {$size_x / 2.0}] $position] }
      east { set location [list [expr {$width - $size_x / 2.0}] $position] }
      south { set location [list $position [expr {$size_y / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
    incr placed
  }
  puts [format "pins: %-5s %3d pins on %s from %.3f to %.3f um" $edge [llength $pins] \
    [lindex $pins 0 2] [lindex $pins 0 0] [lindex $pins end 0]]
}
if {[lindex $pins end 0] > $width - 1.0} {
  error "pins: the south edge overflows its corner"
}

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals || $placed != $count} {
  error "pins: placed $placed of $count table pins, the block has $signals signal ports"
}
puts "pins: $placed signal pins in release 2.1's order"
