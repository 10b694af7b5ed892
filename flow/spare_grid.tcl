# Spare cell grid

# Find the band between the macro rows
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_left [$core xMin]
set band_right [$core xMax]

# Lay the grid over the band
# Each grid point stands in the middle of its cell of the grid.
set columns 16
set rows 4
set pitch_x [expr {($band_right - $band_left) / double($columns)}]
set pitch_y [expr {($band_top - $band_bottom) / double($rows)}]
set spare_points [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
    dict set spare_points [format "spare_x%02d_y%d" $column $grid_row] \
      [list [expr {round($band_left + ($column + 0.5) * $pitch_x)}] [expr {round($band_bottom + ($grid_row + 0.5) * $pitch_y)}]]
  }
}
puts [format "Spares: band (%.3f, %.3f) to (%.3f, %.3f), grid of %d by %d at %.3f by %.3f um" \
  [expr {$band_left / 1000.0}] [expr {$band_bottom / 1000.0}] [expr {$band_right / 1000.0}] \
  [expr {$band_top / 1000.0}] $columns $rows [expr {$pitch_x / 1000.0}] [expr {$pitch_y / 1000.0}]]
