# Placement density picture and table from the placed DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(GDC_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "No macros in $::env(GDC_DEF)"
}

# Density table
# The core is cut into 8 x 5 windows. Every window gets the standard-cell
# area inside it (taps included, fill left out) as a share of the window
# area that no macro covers.
set core [$block getCoreArea]
set columns 8
set rows 5
set width [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_area($column,$row) 0.0
    set free_area($column,$row) [expr {$width * $height}]
  }
}

proc spread {box sign} {
  upvar core core columns columns rows rows width width height height
  set x0 [expr {[$box xMin] - [$core xMin]}]
  set y0 [expr {[$box yMin] - [$core yMin]}]
  set x1 [expr {[$box xMax] - [$core xMin]}]
  set y1 [expr {[$box yMax] - [$core yMin]}]
  set first_column [expr {max(0, int($x0 / $width))}]
  set last_column [expr {min($columns - 1, int($x1 / $width))}]
  set first_row [expr {max(0, int($y0 / $height))}]
  set last_row [expr {min($rows - 1, int($y1 / $height))}]
  set shares {}
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set dx [expr {min($x1, ($column + 1) * $width) - max($x0, $column * $width)}]
      set dy [expr {min($y1, ($row + 1) * $height) - max($y0, $row * $height)}]
      if {$dx > 0 && $dy > 0} {
        lappend shares $column,$row [expr {$sign * $dx * $dy}]
      }
    }
  }
  return $shares
}

foreach inst $macros {
  foreach {window area} [spread [$inst getBBox] -1] {
    set free_area($window) [expr {$free_area($window) + $area}]
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] isFiller]} continue
  foreach {window area} [spread [$inst getBBox] 1] {
    set cell_area($window) [expr {$cell_area($window) + $area}]
  }
  incr cells
}
if {$cells == 0} {
  error "No standard cells in $::env(GDC_DEF)"
}

puts ""
puts "Standard-cell area as a share of the free (non-macro) area, in %"
puts [format "Design %s, %d cells, %d x %d windows of %.1f x %.1f um, north at the top" \
  [file tail $::env(GDC_DEF)] $cells $columns $rows [expr {$width / $units}] [expr {$height / $units}]]
set line [format "%9s" "y \\ x"]
for {set column 0} {$column < $columns} {incr column} {
  append line [format "%8.1f" [expr {([$core xMin] + $column * $width) / $units}]]
}
puts $line
set total_cells 0.0
set total_free 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%9.1f" [expr {([$core yMin] + $row * $height) / $units}]]
  for {set column 0} {$column < $columns} {incr column} {
    set free $free_area($column,$row)
    set total_cells [expr {$total_cells + $cell_area($column,$row)}]
    set total_free [expr {$total_free + $free}]
    if {$free < 0.01 * $width * $height} {
      append line [format "%8s" "-"]
      continue
    }
    set mark [expr {$free < 0.5 * $width * $height ? "*" : " "}]
    append line [format "%7.1f%s" [expr {100 * $cell_area($column,$row) / $free}] $mark]
  }
  puts $line
}
puts [format "Whole core %.1f %%. Windows marked * are more than half macro." \
  [expr {100 * $total_cells / $total_free}]]
puts ""

# Macros as covers
# The heat map counts macros as placed cell area, and its selected-only
# option has no effect on this map, so the macro masters are turned into
# covers in memory. The map leaves covers out while IO cells are off. The
# DEF on disk is not written.
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
  $master setType COVER
}

# A failed write is only a warning in the GUI, so the old picture is
# removed first and its absence afterwards stops the run.
file delete -force $::env(GDC_IMAGE)

gui::show {
  set die [$block getDieArea]
  set west [expr {[$die xMin] / $units}]
  set east [expr {[$die xMax] / $units}]
  set south [expr {[$die yMin] / $units}]
  set north [expr {[$die yMax] / $units}]

  # Heat map only
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Physical/Cover" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  # Bins of 5 um, 0 to 100 %
  # Empty bins are not drawn, so the macros show through.
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement DisplayMin 0
  gui::set_heatmap Placement DisplayMax 100
  gui::set_heatmap Placement ShowMin 0
  gui::set_heatmap Placement Taps 1
  gui::set_heatmap Placement Filler 0
  gui::set_heatmap Placement IO 0
  gui::set_heatmap Placement Alpha 200
  gui::set_heatmap Placement ShowLegend 1

  # Macros by bank name
  foreach inst $macros {
    set bank [$inst getName]
    regexp {u_(?:bank_)?(\w+)\.u_macro$} $bank -> bank
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2 * $units)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2 * $units)}]
    gui::add_label $x $y $bank center black 16
  }

  # Title
  set margin 6
  set top [expr {$north + $margin}]
  if {[info exists ::env(GDC_TITLE)]} {
    gui::add_label $west [expr {$north + 3}] $::env(GDC_TITLE) "left center" white 14
    set top [expr {$north + $margin + 1}]
  }

  # The legend is drawn in the top right corner of the picture, so the
  # picture reaches past the east edge to keep it off the die.
  save_image -width 1000 \
    -area [list [expr {$west - $margin}] [expr {$south - $margin}] [expr {$east + 26}] $top] \
    $::env(GDC_IMAGE)
  if {![file exists $::env(GDC_IMAGE)]} {
    error "No picture written to $::env(GDC_IMAGE)"
  }
} false
