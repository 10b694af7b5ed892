# Route the peek change's nets with every other wire held

# Environment: PLATFORM_DIR, DEF (patched design, changed nets unrouted),
# NETS (their names), OUT (routed DEF), THREADS
proc give_up {message} {
  puts "peek-route FAIL: $message"
  exit 1
}
foreach name {PLATFORM_DIR DEF NETS OUT THREADS} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set_thread_count $::env(THREADS)

# Read the seven-layer views and the patched design
# The session starts from DEF, because turning nets special in a session
# read from the flow's database stops the tool.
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

set changed [dict create]
set nets_in [open $::env(NETS)]
while {[gets $nets_in name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $nets_in
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    give_up "changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    give_up "changed net $name is still routed"
  }
}
puts "peek-route: [dict size $changed] nets to route"

# Hold every other signal net as special wiring
# The router then treats the held wires as fixed shapes and lays only the
# changed nets, on M2 to M5, around them.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$box xMin] - [$origin xMin]}]
      set y [expr {[$box yMin] - [$origin yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "peek-route: $held nets held as special wiring"

# Route the changed nets on M2 to M5
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -output_drc [file rootname $::env(OUT)]_drc.rpt

# Check that each changed net is routed
set open 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "peek-route: $name is not routed"
    incr open
  }
}
if {$open} {
  give_up "$open changed nets are not routed"
}
write_def $::env(OUT)
puts "peek-route: routed nets written to $::env(OUT)"
