# Clock tree set-up

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the 24 macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree after it is
# built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "Macro [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Build the top of the core tree
source [file join [file dirname [info script]] clock_top.tcl]
