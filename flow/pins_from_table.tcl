# Pins of release 1.0, each on its own layer, place and size
# Every layout drops into the place of the first 1.0 layout, so its pins are
# copied and not placed anew: the pin placer would move pins whose logic
# changed.
set placed 0
set table [open [file join [file dirname [info script]] pin_table.tcl]]
foreach line [split [read $table] \n] {
  if {[string match place_pin* $line]} {
    eval $line
    incr placed
  }
}
close $table

set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "pins: the table places $placed pins, the block has $signals signal ports"
}
puts "pins: $placed signal pins as in release 1.0"
