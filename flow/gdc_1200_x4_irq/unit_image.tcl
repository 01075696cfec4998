# Layout picture with the standard cells coloured by unit, the interrupt and
# START queue logic framed
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(GDC_DEF)

# A failed write is only a warning in the GUI, so the old picture is
# removed first and its absence afterwards stops the run.
file delete -force $::env(GDC_IMAGE)

gui::show {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set west [expr {[$die xMin] / $units}]
  set east [expr {[$die xMax] / $units}]
  set south [expr {[$die yMin] / $units}]
  set north [expr {[$die yMax] / $units}]

  # Routing, supply mesh and fill hidden
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Unit colours
  # The GUI has eight highlight groups with fixed colours, so the small
  # units share a group. Neighbouring units are kept off the similar pairs
  # (green and dark green, magenta and dark magenta).
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(g_lane\[\d+\])} [string map {\\ ""} [$inst getName]] -> lane] && [lsearch -exact $lanes $lane] < 0} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -dictionary $lanes]
  set groups [list \
    0 green   {u_proj_eval} \
    1 yellow  {u_curve_check} \
    2 cyan    {u_line_cache} \
    3 magenta {u_cdc u_apb_regs} \
    4 red     $lanes \
    5 #008000 {u_fill} \
    6 #800080 {u_tile_setup} \
    7 blue    {u_out_pack u_tile_sched u_node_store} \
  ]
  # With four lanes each lane takes a group of its own, and the fill, tile
  # setup and the small units share one.
  if {[llength $lanes] == 4} {
    set groups [list \
      0 green   {u_proj_eval} \
      1 yellow  {u_curve_check} \
      2 cyan    {u_line_cache} \
      3 magenta {u_fill u_tile_setup u_cdc u_apb_regs u_out_pack u_tile_sched u_node_store} \
      4 red     [lindex $lanes 0] \
      5 #008000 [lindex $lanes 1] \
      6 #800080 [lindex $lanes 2] \
      7 blue    [lindex $lanes 3] \
    ]
    set legend_text(3) "u_fill u_tile_setup, control units"
  }
  foreach {group color members} $groups {
    set group_color($group) $color
    set group_units($group) [join $members " "]
    set count($group) 0
    foreach unit $members {
      set unit_group($unit) $group
    }
  }

  # Cells by unit
  # A cell's unit is the first part of its name. The clock tree, repair
  # buffers, taps and spares sit at the top level and stay grey.
  set others 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set unit [string map {\\ ""} [lindex [split $name .] 0]]
    if {![info exists unit_group($unit)]} {
      incr others
      continue
    }
    gui::highlight_inst $name $unit_group($unit)
    incr count($unit_group($unit))
  }
  foreach {group color members} $groups {
    puts [format "Group %d %-8s %6d cells  %s" $group $color $count($group) $group_units($group)]
  }

  # Interrupt and START queue logic
  # Every highlight group is taken, so these cells keep their unit's colour
  # and a white frame with a label is drawn round them. They are the fan-in
  # of irq back to its registers, and the cells of apb_regs and cdc whose
  # names start with those of the interrupt and queue registers.
  set new_logic {}
  set new_seen [dict create]
  set irq [$block findBTerm irq]
  if {$irq ne "NULL" && [$irq getNet] ne "NULL"} {
    set nets [list [$irq getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $new_seen [$inst getName]]} continue
        dict set new_seen [$inst getName] 1
        lappend new_logic $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_(apb_regs|cdc)\.(irq|\S*queue|ended|end_|truncated_|start_pending_last|u_sync_end\.|u_sync_truncated\.)} $name]
        && ![dict exists $new_seen [$inst getName]]} {
      dict set new_seen [$inst getName] 1
      lappend new_logic $inst
    }
  }
  puts "irq: [llength $new_logic] cells of the interrupt and START queue logic"
  if {[llength $new_logic]} {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $new_logic {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / $units)}]
      set y0 [expr {min($y0, [$box yMin] / $units)}]
      set x1 [expr {max($x1, [$box xMax] / $units)}]
      set y1 [expr {max($y1, [$box yMax] / $units)}]
    }
    set pad 2.0
    set x0 [expr {$x0 - $pad}]
    set y0 [expr {$y0 - $pad}]
    set x1 [expr {$x1 + $pad}]
    set y1 [expr {$y1 + $pad}]
    foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
      gui::add_ruler $xa $ya $xb $yb "" "" 0
    }
    gui::add_label $x0 [expr {$y1 + 5.0}] "irq, START queue ([llength $new_logic] cells)" "left center" white 12
  }

  # Macros by bank name
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set bank [$inst getName]
    regexp {u_(?:bank_)?(\w+)\.u_macro$} $bank -> bank
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2 * $units)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $units)}]
    gui::add_label $x $y $bank center black 16
  }

  # Legend
  # It goes in a strip below the die, so the layout keeps the scale of the
  # plain layout picture. The longest entries go in the wider right-hand
  # column.
  set legend {
    0 1 7
    2 5 3
    6 - 4
  }
  set margin 6
  set columns [list $west [expr {$west + 0.3 * ($east - $west)}] [expr {$west + 0.57 * ($east - $west)}]]
  set row 4
  set index 0
  foreach group $legend {
    if {$group eq "-"} {
      set text "other cells"
      set color #a0a0a0
    } else {
      set text $group_units($group)
      if {[info exists legend_text($group)]} {
        set text $legend_text($group)
      }
      set color $group_color($group)
    }
    set x [lindex $columns [expr {$index % 3}]]
    set y [expr {$south - $margin - ($index / 3) * $row}]
    gui::add_label $x $y "\u2588\u2588 $text" "left center" $color 14
    incr index
  }
  set bottom [expr {$south - $margin - ($index / 3) * $row}]

  # Title
  set top [expr {$north + $margin}]
  if {[info exists ::env(GDC_TITLE)]} {
    gui::add_label $west [expr {$north + 3}] $::env(GDC_TITLE) "left center" white 14
    set top [expr {$north + $margin + 1}]
  }

  save_image -width 1000 \
    -area [list [expr {$west - $margin}] $bottom [expr {$east + $margin}] $top] \
    $::env(GDC_IMAGE)
  if {![file exists $::env(GDC_IMAGE)]} {
    error "No picture written to $::env(GDC_IMAGE)"
  }
} false
