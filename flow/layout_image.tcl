# Layout picture from the final DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(GDC_DEF)

# Labels, selections and display controls only work inside the GUI, so the
# picture is drawn in an offscreen GUI session that closes after the script.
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

  # Pin marks
  # The pin shapes are below one pixel at this size, so every signal pin
  # gets a short dash just outside its edge.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2 * $units)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $units)}]
    if {[$box xMin] <= [$die xMin]} {
      gui::add_label $west $y "-" "right center" cyan 10
    } elseif {[$box xMax] >= [$die xMax]} {
      gui::add_label $east $y "-" "left center" cyan 10
    } elseif {[$box yMin] <= [$die yMin]} {
      gui::add_label $x $south "|" "top center" cyan 10
    } else {
      gui::add_label $x $north "|" "bottom center" cyan 10
    }
  }

  # Spare cells
  # They are selected rather than highlighted, because the selection colour
  # is the only one that stands out on the grey cell area. After an ECO only
  # the spares whose outputs drive a net are selected, with a label beside
  # them.
  if {[info exists ::env(GDC_USED_SPARES)]} {
    set used 0
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match spare_g* [$inst getName]]} continue
      if {[string match TIE* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          gui::select Inst [$inst getName] "" "" 1
          set box [$inst getBBox]
          lappend xs [expr {[$box xMin] / $units}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / (2 * $units)}]
          incr used
          break
        }
      }
    }
    set label_x [expr {[tcl::mathfunc::min {*}$xs] - 3}]
    set label_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    gui::add_label $label_x $label_y $::env(GDC_USED_SPARES) "right center" red 16
    puts "Highlighted $used used spare cells"
  } else {
    set spares [gui::select Inst spare_g*]
    puts "Highlighted $spares spare cells"
  }

  set margin 6
  save_image -width 1000 \
    -area [list [expr {$west - $margin}] [expr {$south - $margin}] [expr {$east + $margin}] [expr {$north + $margin}]] \
    $::env(GDC_IMAGE)
} false
