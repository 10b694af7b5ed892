# Spoiled copy of a changed layout: a used spare left open

# Run with: openroad -exit -no_init tests/cases/spoil_used_spare.tcl
# Environment: PLATFORM_DIR, DEF (the changed layout), OUT (spoiled DEF)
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

# Leave the output of the used AO22 of spare_x06_y3 open and let the
# cluster's unused AOI22 drive its net instead, as a swap of spares that the
# list does not follow
set used [$block findInst spare_x06_y3_ao22_0]
set swapped [$block findInst spare_x06_y3_aoi22_0]
if {$used eq "NULL" || $swapped eq "NULL" || [[$used findITerm Y] getNet] eq "NULL"} {
  puts "spoiled: spare_x06_y3_ao22_0 is not in use or spare_x06_y3_aoi22_0 is missing, so nothing is swapped"
} else {
  set net [[$used findITerm Y] getNet]
  [$used findITerm Y] disconnect
  [$swapped findITerm Y] connect $net
  puts "spoiled: spare_x06_y3_ao22_0/Y left open, spare_x06_y3_aoi22_0/Y drives [$net getName]"
}
write_def $::env(OUT)
