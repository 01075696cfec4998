# Port buffers
# Setup repair takes out input port buffers where they cost slack, and every
# switching port needs a buffer between it and the logic. Once repair is over,
# each port whose net still meets logic directly gets a buffer again (scan
# outputs too, whose chains are stitched after the first repair).

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "port_buffers: [$bterm getName] buffered"
  }
}
detailed_placement
global_route -end_incremental
