# After the clock tree
# The memories stay sinks of the register tree: the tree builder balances
# their clock pins with the registers around them (runs/clock_tree.rst).
# Port budgets now count from the tree's mean arrival, so the constraints are
# read again before timing repair.
# The spare flops are sinks of the tree and had to stay free while it was
# built; from here on they are dont_touch like the other spare cells.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops set dont_touch"
set ::clock_tree_built 1
read_sdc $::env(GDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
