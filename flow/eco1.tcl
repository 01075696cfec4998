# ECO 1: held overflow report, on the 1.0 database, with spare cells only
# The patch is wired in the database of release 1.0, the nets that it touches
# lose their wires, and those nets are routed again in a scratch copy in which
# every other net is held as fixed special wiring. The routed nets are then
# copied back into the 1.0 DEF by flow/eco1_splice.py.

set platform $::env(PLATFORM_DIR)
set out $::env(GDC_ECO1)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_db $::env(GDC_START)
set block [ord::get_db_block]

# Nets of release 1.0 that already carry a needed signal, with their drivers
# BUSY is taken after the hold buffer on its scan path, which adds delay on the
# one path into a spare flop that has no gate. OVERFLOW is only on its
# synchronizer's output, whose old wires run on M5 to M7 to the scan input of
# the first stage, so rerouting it changes those masks.
set tapped {
  write_access  u_apb_regs._0045_  u_apb_regs._0473_
  pwdata_1      net786             input786
  index_10_zero u_apb_regs._0052_  u_apb_regs._0480_
  index_32_zero u_apb_regs._0055_  u_apb_regs._0483_
  index_4       u_apb_regs._0044_  u_apb_regs._0472_
  slverr        net980             _7234_
  busy_n        net6583            hold6999
  overflow_n    _6064_             {u_cdc.u_sync_overflow.q$_DFF_P_}
  core_reset_n  _6065_             {u_cdc.status_core_reset$_DFF_P_}
  prst_n        _6051_             {prst_registered$_DFF_P_}
  status_sel_n  u_apb_regs._0129_  u_apb_regs._0557_
  read_bit4_and u_apb_regs._0206_  u_apb_regs._0634_
}
foreach {signal name driver} $tapped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name ($signal) is not in the start database"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
      set found 1
    }
  }
  if {!$found} {
    error "eco1: net $name ($signal) is not driven by $driver"
  }
  set net_of($signal) $net
}

# The patch: each spare's pins and the signals on them
# g11 and g13 have their flops on an ungated pclk leaf that also clocks
# index_q, and g02 takes the gates fed from the APB pins and the two reset
# flops. Pins left out of a row stay on the tie net, so an OAI21 without A2
# works as a NAND2, and an AOI21 with A1 and A2 joined works as a NOR2.
set patch {
  spare_g11_flop  {D seen_next QN seen_n}
  spare_g13_flop  {D busy_n QN busy_last}
  spare_g02_nand2 {A write_access B pwdata_1 Y clear_write_n}
  spare_g02_nor2  {A clear_write_n B slverr Y write_ok}
  spare_g13_oai21 {A1 index_10_zero B index_32_zero Y index_low_n}
  spare_g13_aoi21 {A1 index_low_n A2 index_low_n B index_4 Y index_ok}
  spare_g11_aoi21 {A1 index_ok A2 write_ok B seen_n Y hold}
  spare_g13_nand2 {A busy_last B busy_n Y falling_n}
  spare_g13_nor2  {A falling_n B overflow_n Y truncated_end}
  spare_g11_nor2  {A truncated_end B hold Y keep_n}
  spare_g02_oai21 {A1 core_reset_n B prst_n Y either_reset}
  spare_g02_aoi21 {A1 keep_n A2 keep_n B either_reset Y seen_next}
  spare_g11_oai21 {A1 status_sel_n A2 seen_n B read_bit4_and Y read_bit4_n}
  spare_g11_inv   {A read_bit4_n Y read_bit4}
}

# New nets for the spares' outputs
foreach {inst pins} $patch {
  foreach {pin signal} $pins {
    if {![info exists net_of($signal)]} {
      set net_of($signal) [odb::dbNet_create $block eco1_$signal]
    }
  }
}

# Rewire: each used spare pin leaves its tie net or comes off open
set touched {}
foreach {inst_name pins} $patch {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: spare $inst_name is not in the start database"
  }
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_g*_low [$old getName]]} {
        error "eco1: $inst_name/$pin is on [$old getName], not on its tie net"
      }
      lappend touched $old
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    }
    $iterm connect $net_of($signal)
    lappend touched $net_of($signal)
  }
  $inst setDoNotTouch 1
}

# The read data bit 4 gate takes the new term in place of the AND tree
set gate [$block findInst u_apb_regs._0635_]
set iterm [$gate findITerm B]
if {[[$iterm getNet] getName] ne "u_apb_regs._0206_"} {
  error "eco1: u_apb_regs._0635_/B is not on u_apb_regs._0206_"
}
$iterm disconnect
$iterm connect $net_of(read_bit4)
lappend touched $net_of(read_bit4)

# Hold buffers on new paths, from the last timing of this stage
set hold_buffers {}
if {[info exists ::env(GDC_ECO1_HOLD)]} {
  set hold_buffers $::env(GDC_ECO1_HOLD)
}
foreach {buffer sink} $hold_buffers {
  lassign [split $sink /] sink_inst sink_pin
  set iterm [[$block findInst $sink_inst] findITerm $sink_pin]
  set from [$iterm getNet]
  set buf [$block findInst $buffer]
  set sink_cell [$block findInst $sink_inst]
  set tie [[$buf findITerm A] getNet]
  lappend touched $tie $from
  $buf setDoNotTouch 0
  $sink_cell setDoNotTouch 0
  $tie setDoNotTouch 0
  [$buf findITerm A] disconnect
  $tie setDoNotTouch 1
  [$buf findITerm A] connect $from
  $iterm disconnect
  set to [odb::dbNet_create $block eco1_hold_[string map {spare_ {}} $buffer]]
  $iterm connect $to
  [$buf findITerm Y] connect $to
  $buf setDoNotTouch 1
  $sink_cell setDoNotTouch 1
  lappend touched $to
}

foreach signal [array names net_of] {
  lappend touched $net_of($signal)
}
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
puts "eco1: [llength $touched_names] nets touched"
set list [open $out/touched_nets.txt w]
puts $list [join $touched_names \n]
close $list

# Touched nets lose their wires; the rest of the database stays as in 1.0
foreach name $touched_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $out/patched.odb
write_def $out/patched.def

# Scratch copy: every other net becomes special, with its wires as fixed
# special wiring near the patch and none elsewhere, so the router can move
# nothing but the touched nets.
set margin 15000
set xlo 1e12; set ylo 1e12; set xhi -1e12; set yhi -1e12
foreach name $touched_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set xlo [expr {min($xlo, [$box xMin])}]
    set ylo [expr {min($ylo, [$box yMin])}]
    set xhi [expr {max($xhi, [$box xMax])}]
    set yhi [expr {max($yhi, [$box yMax])}]
  }
}
set xlo [expr {$xlo - $margin}]; set ylo [expr {$ylo - $margin}]
set xhi [expr {$xhi + $margin}]; set yhi [expr {$yhi + $margin}]
puts "eco1: patch region ($xlo $ylo) ($xhi $yhi)"

set is_touched [dict create]
foreach name $touched_names {
  dict set is_touched $name 1
}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $xlo && [$box xMin] <= $xhi && [$box yMax] >= $ylo && [$box yMin] <= $yhi} {
      set swire [odb::dbSWire_create $net ROUTED]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
            [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
      incr held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco1: $held nets held as special wiring near the patch, $boxes shapes"

# Route the touched nets on M2 to M4, with pin access on M1
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -skip_antennas -no_timing \
  -output_drc $out/route_drc.rpt -verbose 1
write_def $out/scratch_routed.def
