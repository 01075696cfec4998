# Pins of release 4.0 from the pin table of release 1.0, then irq
# The irq line is run only where the netlist has the port, so the script
# serves the netlist of 4.0's RTL until the interrupt patch is applied.
set block [ord::get_db_block]
set placed 0
foreach table [list [file join $::env(GDC_ROOT) flow pin_table.tcl] \
                   [file join $::env(GDC_ROOT) flow gdc_1200_x4_irq floorplan_pin_irq.tcl]] {
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\}} $line -> name]} {
      continue
    }
    if {$name eq "irq" && [$block findBTerm irq] eq "NULL"} {
      puts "pins: the netlist has no irq port, so irq is not placed"
      continue
    }
    eval $line
    incr placed
  }
  close $handle
}

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "pins: the tables place $placed pins, the block has $signals signal ports"
}
puts "pins: $placed signal pins, release 4.0's and [expr {$placed - 356}] more"
