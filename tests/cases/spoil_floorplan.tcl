# Spoiled copy of a placed database

# Run with: openroad -exit -no_init tests/cases/spoil_floorplan.tcl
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

# Turn one south key store back to R0
foreach inst [$block getInsts] {
  if {[string match {g_shard*1*.u_shard.u_key0.u_ram} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "spoiled: [$inst getName] set to R0"
    break
  }
}

# Cut chain 3 at its first flop, behind the port buffer if there is one
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut 0
for {set depth 0} {$depth < 4 && !$cut} {incr depth} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      puts "spoiled: chain 3 cut at [[$iterm getInst] getName]"
      $iterm disconnect
      set cut 1
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net $next
}

# Take out the first lock-up latch, and clock the next from the capturing flop
set lockups {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    lappend lockups $inst
  }
}
if {[llength $lockups] < 2} {
  puts "spoiled: only [llength $lockups] lock-up latches, so none is taken out"
} else {
  set latch [lindex $lockups 0]
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $latch} {
      $load disconnect
      $load connect $input
    }
  }
  puts "spoiled: lock-up latch [$latch getName] taken out"
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $output

  set latch [lindex $lockups 1]
  foreach load [[[$latch findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set clock [$latch findITerm CLK]
      $clock disconnect
      $clock connect [[[$load getInst] findITerm CLK] getNet]
      puts "spoiled: lock-up latch [$latch getName] clocked from [[$load getInst] getName]"
    }
  }
}

write_def $::env(OUT)
