# Spare cells for metal-only changes (specification, Floorplan, Spare cells)
#
# Sourced after global placement. The core is cut into a grid of windows, and
# every window with room for standard cells gets one spare group at its free
# point nearest the center. A window where the control units (apb_regs, cdc,
# stall_ctrl, out_pack, fill) hold a larger share of the named cells than they
# do in the whole core gets a second group, the two at a quarter and three
# quarters of its diagonal.
#
# A group is eight spare cells and the tie cell that holds their inputs low:
# an inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and a scan flop. The
# gates and the tie cell are dont_touch from here on. The flop is clocked by
# the clock root of the nearest functional flop, so the tree builder makes it
# a balanced sink of its domain; it must stay free while the tree is built,
# and the stage after the tree marks it dont_touch (flow/cts.tcl). Its D, SI
# and SE are tied low, so it holds no function and no scan chain.
#
# The instance names start with spare_g<group>_. The tie nets are
# spare_g<group>_low, since a netlist cannot hold a net and an instance of
# one name. Detailed placement legalizes the groups where they stand.

namespace eval spares {
  variable columns 8
  variable rows 5
  variable control_units {u_apb_regs u_cdc u_stall_ctrl u_out_pack u_fill}
  # least share of a window's area free of macros and their halos
  variable min_free 0.05
  # a group's point keeps this far from macros (halo included) and window
  # edges, or where a window has no such point, the second distance
  variable keep_um 1.5
  variable near_keep_um 0.5
  variable halo_um 2.0
  variable cells {
    inv  INVx2_ASAP7_75t_L
    buf  BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
  }
  variable tie_master TIELOx1_ASAP7_75t_L
}

proc spares::blocked {x y blocks} {
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Follow a clock net back through clock gates and buffers to its root net.
proc spares::clock_root {net} {
  for {set step 0} {$step < 50} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      error "spares: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "spares: clock net [$net getName] is driven by $master"
    }
    if {$net eq "NULL"} {
      error "spares: [$inst getName] has an open clock input"
    }
  }
  error "spares: no clock root within 50 stages"
}

proc spares::insert {} {
  variable columns
  variable rows
  variable control_units
  variable min_free
  variable keep_um
  variable near_keep_um
  variable halo_um
  variable cells
  variable tie_master

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  set width [expr {($cx1 - $cx0) / $columns}]
  set height [expr {($cy1 - $cy0) / $rows}]

  # Macros with their halo, and grown by the keep distance for group points
  set blocks {}
  set keeps {}
  set near_keeps {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
      lappend blocks [list [expr {$x0 - $halo_um}] [expr {$y0 - $halo_um}] \
        [expr {$x1 + $halo_um}] [expr {$y1 + $halo_um}]]
      set grow [expr {$halo_um + $keep_um}]
      lappend keeps [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      set grow [expr {$halo_um + $near_keep_um}]
      lappend near_keeps [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      continue
    }
    set name [$inst getName]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[regexp {^(SDFH|DFF)} [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops [list $x $y $inst]
    }
    if {![regexp {^(u_|g_)} $name]} {
      continue
    }
    set i [expr {min($columns - 1, int(($x - $cx0) / $width))}]
    set j [expr {min($rows - 1, int(($y - $cy0) / $height))}]
    incr named($i,$j)
    incr named_all
    if {[regexp "^([join $control_units |])\\." $name]} {
      incr control($i,$j)
      incr control_all
    }
  }
  set control_share [expr {double($control_all) / $named_all}]
  puts [format "spares: control units hold %d of %d named cells (%.3f)" $control_all $named_all $control_share]

  # Group points, window by window from the south-west corner
  set points {}
  set step 0.27
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set wx0 [expr {$cx0 + $i * $width}]
      set wy0 [expr {$cy0 + $j * $height}]
      set total 0
      set free 0
      set candidates {}
      set near_candidates {}
      for {set y [expr {$wy0 + $step / 2}]} {$y < $wy0 + $height} {set y [expr {$y + $step}]} {
        for {set x [expr {$wx0 + $step / 2}]} {$x < $wx0 + $width} {set x [expr {$x + $step}]} {
          incr total
          if {![blocked $x $y $blocks]} {
            incr free
            if {$x > $wx0 + $keep_um && $x < $wx0 + $width - $keep_um
                && $y > $wy0 + $keep_um && $y < $wy0 + $height - $keep_um
                && ![blocked $x $y $keeps]} {
              lappend candidates [list $x $y]
            }
            if {$x > $wx0 + $near_keep_um && $x < $wx0 + $width - $near_keep_um
                && $y > $wy0 + $near_keep_um && $y < $wy0 + $height - $near_keep_um
                && ![blocked $x $y $near_keeps]} {
              lappend near_candidates [list $x $y]
            }
          }
        }
      }
      set share_free [expr {double($free) / $total}]
      set n [expr {[info exists named($i,$j)] ? $named($i,$j) : 0}]
      set c [expr {[info exists control($i,$j)] ? $control($i,$j) : 0}]
      set share [expr {$n > 0 ? double($c) / $n : 0.0}]
      if {[llength $candidates] == 0} {
        set candidates $near_candidates
      }
      if {$share_free < $min_free} {
        puts [format "spares: window %d,%d free %.2f: no group" $i $j $share_free]
        continue
      }
      if {[llength $candidates] == 0} {
        error [format "spares: window %d,%d has %.2f of its area free and no point for a group" $i $j $share_free]
      }
      if {$share > $control_share} {
        set aims [list [list 0.25 0.25] [list 0.75 0.75]]
      } else {
        set aims [list [list 0.5 0.5]]
      }
      foreach aim $aims {
        lassign $aim fx fy
        set ax [expr {$wx0 + $fx * $width}]
        set ay [expr {$wy0 + $fy * $height}]
        set best {}
        set best_d 1e9
        foreach point $candidates {
          lassign $point x y
          set d [expr {hypot($x - $ax, $y - $ay)}]
          if {$d < $best_d} {
            set best_d $d
            set best $point
          }
        }
        lappend points [list $i $j {*}$best]
      }
      puts [format "spares: window %d,%d free %.2f control %d of %d (%.2f): %d group(s)" \
        $i $j $share_free $c $n $share [llength $aims]]
    }
  }

  # Rows for snapping
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]

  set tie [$db findMaster $tie_master]
  if {$tie eq "NULL"} {
    error "spares: no $tie_master"
  }
  set group 0
  foreach point $points {
    lassign $point i j x y
    set prefix [format "spare_g%02d" $group]

    # The nearest functional flop gives the clock domain.
    set nearest {}
    set nearest_d 1e9
    foreach flop $flops {
      lassign $flop fx fy inst
      set d [expr {hypot($fx - $x, $fy - $y)}]
      if {$d < $nearest_d} {
        set nearest_d $d
        set nearest $inst
      }
    }
    set clock [clock_root [[$nearest findITerm CLK] getNet]]

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
    [$tie_inst findITerm L] connect $tie_net

    # Two columns of cells around the point, one row apart
    set members [list $tie_inst]
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    # Members in pairs, left and right of the point, on the point's row and
    # then on the rows below and above it in turn
    set base_x [expr {round(($x * $dbu - $origin_x) / $site_width) * $site_width + $origin_x}]
    set base_y [expr {round(($y * $dbu - $origin_y) / $row_height) * $row_height + $origin_y}]
    set k 0
    foreach inst $members {
      set r [expr {$k / 2}]
      set offset [expr {(($r + 1) / 2) * (($r % 2) ? -1 : 1)}]
      set ry [expr {$base_y + $offset * $row_height}]
      if {$k % 2 == 0} {
        set lx [expr {$base_x - [[$inst getMaster] getWidth]}]
      } else {
        set lx $base_x
      }
      $inst setLocation $lx $ry
      $inst setPlacementStatus PLACED
      incr k
    }
    foreach inst $members {
      if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    if {[[[$block findInst ${prefix}_flop] findITerm CLK] getNet] ne $clock} {
      error "spares: ${prefix}_flop is not on [$clock getName]"
    }
    puts [format "spares: %s at (%.2f, %.2f) window %d,%d, flop on %s" $prefix $x $y $i $j [$clock getName]]
    incr group
  }
  global_connect
  puts "spares: $group groups, [expr {$group * ([llength $cells] / 2)}] spare cells and $group tie cells"
}

spares::insert
