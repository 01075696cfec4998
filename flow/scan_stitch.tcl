# Scan chain stitching by clock gate and location
# Eight chains on clk and one on pclk. Each clock's scan flops are grouped by
# the clock gate that drives them, and each group is ordered in a serpentine
# over horizontal bands. The groups follow each other in the serpentine order
# of their centres, and the whole order is cut into equal chains. Neighbours
# in a chain then share their clock down to the gate, so that the derate on
# the clock paths after the split is small and few shift paths need hold
# buffers. A chain never ends on the first stage of a synchronizer, because
# its scan output would then be a second reader of that stage. The stitched
# chain ends replace the ties on scan_out.

set block [ord::get_db_block]
set core_chains 8
set band_height 5.0

# The port whose clock reaches this pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [$inst findITerm CLK]]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        return [clock_port $input]
      }
    }
  }
  return ""
}

# Serpentine order: bands from south to north, alternate bands run west to east
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [ord::dbu_to_microns $x]
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Groups by the net on the clock pin, in the serpentine order of their centres
proc gate_order {insts band_height} {
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
    }
    set count [llength $members]
    set band [expr {int($sum_y / $count / $band_height)}]
    set along [expr {$sum_x / $count}]
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along [serpentine $members $band_height]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}

proc is_sync_first_stage {inst} {
  return [regexp {(^|\.)meta(\$|\[|$)} [$inst getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Put the chain's scan output on the last flop's output, and remove the tie
# that held the port low when nothing else reads it.
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      set readers 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {!$readers} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Cut each clock's order into chains
set chains {}
set ordered [gate_order [dict get $domains clk] $band_height]
set total [llength $ordered]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [list $index clk [lrange $ordered $first $last]]
}
lappend chains [list $core_chains pclk [gate_order [dict get $domains pclk] $band_height]]

foreach chain $chains {
  lassign $chain index clock flops
  if {![llength $flops]} {
    error "scan_stitch: chain $index on $clock is empty"
  }

  # Move a synchronizer first stage away from the chain's end.
  set end [expr {[llength $flops] - 1}]
  for {set position $end} {$position >= 0} {incr position -1} {
    if {![is_sync_first_stage [lindex $flops $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $index holds only synchronizer first stages"
  }
  if {$position != $end} {
    set tail [lindex $flops $position]
    set flops [concat [lreplace $flops $position $position] [list $tail]]
  }

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  drive_scan_out $block "scan_out\[$index\]" $previous
  puts "scan_stitch: chain $index on $clock, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
