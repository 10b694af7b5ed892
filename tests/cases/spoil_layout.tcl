# Spoiled copy of a layout with its RVT cells turned SLVT

# Run with: openroad -exit -no_init tests/cases/spoil_layout.tcl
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
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each RVT cell for its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name {_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "spoiled: $swapped RVT cells made SLVT"

# Take out the spare clusters of the ten western columns
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_x0\d_} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spoiled: $removed spares of columns 00 to 09 removed"
write_def $::env(OUT)
