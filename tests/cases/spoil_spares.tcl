# Spoiled copy of a placed database: a spare flop in use and a cluster gone

# Run with: openroad -exit -no_init tests/cases/spoil_spares.tcl
# Environment: PLATFORM_DIR, DEF (placed and stitched), OUT (spoiled DEF)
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

# Use one spare flop: its QN drives a gate of its cluster taken off its tie,
# while the flop stands in no chain (review row S2)
set flop [$block findInst spare_x03_y1_flop_0]
set gate [$block findInst spare_x03_y1_nand2_0]
if {$flop eq "NULL" || $gate eq "NULL"} {
  puts "spoiled: no spare_x03_y1_flop_0 or spare_x03_y1_nand2_0, so no spare flop is used"
} else {
  set used [odb::dbNet_create $block spare_x03_y1_used]
  [$flop findITerm QN] connect $used
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $used
  puts "spoiled: QN of spare_x03_y1_flop_0 drives spare_x03_y1_nand2_0/A on spare_x03_y1_used"
}

# Take out one whole cluster, its cells and tie nets
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_x10_y2_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach tie {high low} {
  set net [$block findNet spare_x10_y2_$tie]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "spoiled: cluster spare_x10_y2 taken out, $removed cells and its tie nets"

write_def $::env(OUT)
