# Spoiled copy of a layout without the M7 straps of VDD

# Run with: $(OPENROAD_EXE) -exit -no_init tests/cases/cut_m7_straps.tcl
# Environment: ODB (routed layout), OUT (spoiled database)
read_db $::env(ODB)
set block [ord::get_db_block]

# Take the M7 boxes out of the special wiring of VDD
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "spoiled: $removed M7 boxes of VDD removed"
write_db $::env(OUT)
