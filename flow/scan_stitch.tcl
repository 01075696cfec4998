# Scan chain stitching by location
# Eight chains on clk and one on pclk. Each clock's scan flops are ordered in a
# serpentine over horizontal bands and cut into equal chains, so neighbours in
# a chain are neighbours on the die. A chain never ends on the first stage of a
# synchronizer, because its scan output would then be a second reader of that
# stage. The stitched chain ends replace the ties on scan_out.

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
set ordered [serpentine [dict get $domains clk] $band_height]
set total [llength $ordered]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [list $index clk [lrange $ordered $first $last]]
}
lappend chains [list $core_chains pclk [serpentine [dict get $domains pclk] $band_height]]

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
