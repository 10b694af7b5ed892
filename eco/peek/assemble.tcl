# Database of the changed layout

# Environment: PLATFORM_DIR, DEF (the routed change), DONT_TOUCH (its list),
# ODB (database to write)
proc give_up {message} {
  puts "peek-assemble FAIL: $message"
  exit 1
}
foreach name {PLATFORM_DIR DEF DONT_TOUCH ODB} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}

# Read the seven-layer views and the routed change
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

# Set dont_touch again, since DEF does not carry it
set list_in [open $::env(DONT_TOUCH)]
set count 0
while {[gets $list_in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    give_up "$kind $name of the dont_touch list is not in the design"
  }
  $object setDoNotTouch 1
  incr count
}
close $list_in
puts "peek-assemble: $count cells and nets set dont_touch"

write_db $::env(ODB)
puts "peek-assemble: wrote $::env(ODB)"
