# Scan flop swap
# Every plain flop becomes the kit's scan flop of the same drive and threshold,
# under the same name. The scan flop has two more pins, so the cell is made anew.
# The reset synchronizers have asynchronous controls and no scan twin, so they
# stay. Scan inputs are left open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFF} $master_name]} {
    if {![regexp {^DFFASRHQN} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
    }
    puts "scan_swap: kept [$inst getName] ($master_name)"
    incr kept
  }
}
puts "scan_swap: $swapped flops swapped, $kept kept"
