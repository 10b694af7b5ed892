# Spoiled copy of a layout with one spare moved

# Run with: openroad -exit -no_init tests/cases/spoil_spare_place.tcl
# Environment: PLATFORM_DIR, DEF, OUT (spoiled DEF)
set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/*tech*.lef]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Move one spare two sites to the east
set inst [$block findInst spare_x07_y2_nor2_1]
if {$inst eq "NULL"} {
  puts "spoiled: no spare_x07_y2_nor2_1, so no spare is moved"
} else {
  lassign [$inst getLocation] x y
  set east [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  $inst setPlacementStatus PLACED
  $inst setLocation $east $y
  $inst setPlacementStatus FIRM
  puts "spoiled: spare_x07_y2_nor2_1 moved from ($x, $y) to ($east, $y)"
}
write_def $::env(OUT)
