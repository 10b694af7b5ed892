# Static drop with end-fed M7 straps

# Run with: $(OPENROAD_EXE) -exit -no_init scripts/ir_end_fed.tcl
# Environment: PLATFORM_DIR (derived platform), ODB or DEF (routed layout),
# SDC (routed constraints), OUT (results folder), THREADS
proc give_up {message} {
  puts "IR FAIL: $message"
  exit 1
}
foreach name {PLATFORM_DIR SDC OUT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "$name is not set or does not exist"
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set platform $::env(PLATFORM_DIR)
set out $::env(OUT)

# Supply
# The corner is the typical one (0.7 V, 25 C), because the macros' Liberty
# and their power in the specification are typical only. The drop is
# reported for the top level's budget and judged against no limit: the
# specification's 3% holds for the straps fed along their length, as the top
# level connects them, and the sign-off judges that.
set supply 0.7
set macro_mw {fakeram7_256x256 3.0 fakeram_256x128 2.0 fakeram_256x64 1.0 fakeram7_256x32 1.0}

# Read the layout
puts "ir: reading the layout"
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file exists $::env(ODB)]} {
    give_up "ODB $::env(ODB) does not exist"
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && [file exists $::env(DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
  }
  foreach macro [dict keys $macro_mw] {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(DEF)
} else {
  give_up "neither ODB nor DEF names a layout"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the layout has no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the M7 straps of each rail
# A strap is the union of the vertical M7 boxes of the net's special wiring
# at one x. Its north and south ends are the highest and lowest y of those
# boxes.
puts "ir: finding the M7 straps"
set rails {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set rails [$net getName] $type
  }
}
foreach rail {VDD VSS} {
  if {![dict exists $rails $rail]} {
    give_up "the layout has no supply net $rail"
  }
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] <= [$box getDX]} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set width [$box getDX]
      if {[dict exists $straps $center]} {
        lassign [dict get $straps $center] low high width
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
        dict set straps $center [list $low $high $width]
      } else {
        dict set straps $center [list [$box yMin] [$box yMax] $width]
      }
    }
  }
  if {[dict size $straps] == 0} {
    give_up "$rail has no M7 strap in its special wiring"
  }
  dict set rail_straps $rail $straps
  set lengths {}
  dict for {center span} $straps {
    lassign $span low high
    lappend lengths [expr {($high - $low) / $dbu}]
  }
  puts [format "ir: %s has %d M7 straps, %.2f to %.2f um long" $rail [dict size $straps] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

# Write the sources of each rail
# An end source is a square of the strap's width set inside the strap at
# each end. The sources along the length, which are only reported for
# comparison, stand every 10.8 um (the straps' own pitch) from the south
# end to the north end. A line of a source file gives x and y of the
# square's centre, its side in um and the voltage, separated by commas.
set along_pitch 10.8
proc write_sources {file straps feed voltage} {
  global dbu along_pitch
  set channel [open $file w]
  set count 0
  dict for {center span} $straps {
    lassign $span low high width
    set x [expr {$center / $dbu}]
    set size [expr {$width / $dbu}]
    set south [expr {($low + $width / 2.0) / $dbu}]
    set north [expr {($high - $width / 2.0) / $dbu}]
    if {$feed eq "ends"} {
      set points [list $south $north]
    } else {
      set points {}
      for {set y $south} {$y < $north} {set y [expr {$y + $along_pitch}]} {
        lappend points $y
      }
      lappend points $north
    }
    foreach y $points {
      puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y $size $voltage]
      incr count
    }
  }
  close $channel
  return $count
}
foreach rail {VDD VSS} {
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  foreach feed {ends length} {
    set count [write_sources $out/${rail}_$feed.vsrc [dict get $rail_straps $rail] $feed $voltage]
    if {$count == 0} {
      give_up "no source was placed on $rail"
    }
    dict set sources $rail $feed $count
  }
}

# Read the typical Liberty
puts "ir: reading the typical Liberty"
set thresholds {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict set thresholds [dict get {L LVT R RVT SL SLVT} $flavour] 1
  }
}
foreach threshold [dict keys $thresholds] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      give_up "no single typical Liberty of $group $threshold in $platform/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro [dict keys $macros] {
  if {![dict exists $macro_mw $macro]} {
    give_up "the specification gives no power for macro $macro"
  }
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints
# The routed constraints name the slow library in their driving cells, so
# a copy without the library option is read at the typical corner.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
regsub -all -- {-library \S+ } $constraints {} constraints
set channel [open $out/typical.sdc w]
puts $channel $constraints
close $channel
read_sdc $out/typical.sdc
foreach clock {clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    give_up "the constraints define no clock $clock"
  }
}

# Estimate the wire loads from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Set the activity of the sustained workload
# The rates come from scripts/workload_activity.tcl, which make ir-activity
# generates from the RTL testbench's sustained workload (+test=workload,
# seed 1) over its measured window. This script does not measure them, so
# they must be generated anew after an RTL change.
# Each flop row gives the mean transitions per core cycle of a group of flops
# and the share of the window in which they were high. Register names survive
# synthesis, so a flop is matched by its name with the indices and the
# synthesis suffix taken off, and the first matching row wins. The timer
# carries these rates through the logic as if its inputs were independent,
# which overstates the XOR trees of the hash unit.
# A gated clock makes two transitions in each cycle in which its gate is
# open and is high for half of that cycle, so its duty is a quarter of its
# rate. A gate that no row names is taken as always open. Inputs that no row
# names hold their level.
# Each macro row gives the rate and high share of the read data and the
# share of cycles with the chip enable up. The free-list macros stay idle in
# the sustained workload, since the free list's own registers hold the
# indices that it takes and returns.
puts "ir: setting the activity of the sustained workload"
set activity_file [file join [file dirname [info script]] workload_activity.tcl]
if {![file exists $activity_file]} {
  give_up "$activity_file does not exist"
}
source $activity_file
foreach table {flop_rates gate_rates input_rates macro_rates} {
  if {![info exists $table]} {
    give_up "$activity_file defines no $table"
  }
}

# Sort the outputs of the flops and clock gates by their row
# The timer's pins are fetched once for each output name and matched by
# name without escapes, since a lookup of each flop's escaped name is slow.
set outputs {}
set registers 0
set gates 0
set unmatched 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Hold a spare flop still while its QN drives nothing
  # Its D is tied low, so its QN stays high and never toggles.
  if {[string match spare_* [$inst getName]] && [string match SDF* [$master getName]]
      && [[$inst findITerm QN] getNet] eq "NULL"} {
    set kind spare
    set rates {* 0.0 0.0}
    incr spares
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    set rates $gate_rates
    incr gates
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    set kind flop
    set rates $flop_rates
    incr registers
  } else {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*} $name {} name
  regsub -all {\[\d+\]} $name {} name
  set found 0
  foreach {patterns toggles high} $rates {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {$kind eq "flop" && $patterns eq "*"} {
    incr unmatched
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set duty [expr {[$mterm getName] eq "QN" ? 1.0 - $high : $high}]
      dict set outputs [$mterm getName] [string map {\\ {}} [$inst getName]] [list $toggles $duty]
    }
  }
}
if {$registers == 0} {
  give_up "the layout has no flops"
}

# Stop where the register names no longer match the measured groups
# About 6% of the flops fall to the last row, the synchronizers and
# configuration registers among them.
if {$unmatched > 0.2 * $registers} {
  give_up "$unmatched of $registers flops match no named row of the measured rates"
}
set groups {}
set annotated 0
dict for {output insts} $outputs {
  foreach pin [get_pins -quiet */$output] {
    set inst [string map {\\ {}} [string range [get_full_name $pin] 0 end-[expr {[string length $output] + 1}]]]
    if {[dict exists $insts $inst]} {
      dict lappend groups [dict get $insts $inst] $pin
      incr annotated
    }
  }
}
set wanted [tcl::mathop::+ {*}[lmap insts [dict values $outputs] {dict size $insts}]]
if {$annotated != $wanted} {
  give_up "[expr {$wanted - $annotated}] of $wanted flop and clock gate outputs were not found by the timer"
}
dict for {rate pins} $groups {
  lassign $rate toggles duty
  set_power_activity -pins $pins -activity $toggles -duty $duty -clock clk
}
set_power_activity -input -activity 0.0
foreach {pattern toggles high} $input_rates {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    give_up "no input matches $pattern"
  }
  set_power_activity -input_ports $ports -activity $toggles -duty $high -clock clk
}

# Give each macro its read data activity and the specification's power
# An active macro draws the specification's power. An idle one draws its
# Liberty leakage alone, because its chip enable stays low and the clock
# power in its Liberty would count a read every cycle.
set active 0
set idle 0
set macro_power 0.0
dict for {macro insts} $macros {
  set channel [open $platform/lib/NLDM/$macro.lib]
  set liberty [read $channel]
  close $channel
  if {![regexp {(?:^|\s)cell_leakage_power\s*:\s*([0-9.eE+-]+)} $liberty -> leakage_uw]
      || ![regexp {leakage_power_unit\s*:\s*"1uW"} $liberty]} {
    give_up "no leakage in microwatts was found in $macro.lib"
  }
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach {pattern toggles high enable} $macro_rates {
      if {[regexp $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      give_up "macro $name has no measured activity"
    }
    set read_pins [get_pins -quiet "[$inst getName]/rd_out*"]
    if {[llength $read_pins] == 0} {
      give_up "macro $name has no read data pins"
    }
    set_power_activity -pins $read_pins -activity $toggles -duty $high -clock clk
    if {$enable > 0.0} {
      set watts [expr {[dict get $macro_mw $macro] * 1e-3}]
      incr active
    } else {
      set watts [expr {$leakage_uw * 1e-6}]
      incr idle
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_power [expr {$macro_power + $watts}]
  }
}
puts [format "ir: %d flops (%d on the last row), %d clock gates and %d unused spare flops annotated" \
  $registers $unmatched $gates $spares]
puts [format "ir: %d macros active and %d idle, %.2f mW in the macros" $active $idle [expr {$macro_power * 1e3}]]

# Report the cells' power
report_power > $out/power.rpt
set channel [open $out/power.rpt]
set power_report [read $channel]
close $channel
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage power]} {
    give_up "no $group line was found in $out/power.rpt"
  }
  dict set group_power $group $power
}
set cell_power [expr {[dict get $group_power Total] - [dict get $group_power Macro]}]
puts [format "ir: the cells draw %.2f mW and the macros %.2f mW" [expr {$cell_power * 1e3}] [expr {$macro_power * 1e3}]]

# Solve each rail with each feed and find its worst node
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach feed {ends length} {
  foreach rail {VDD VSS} {
    puts "ir: solving $rail with sources [expr {$feed eq {ends} ? {at the strap ends} : {along the straps}}]"
    set voltages $out/${rail}_$feed.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $rail -vsrc $out/${rail}_$feed.vsrc -voltage_file $voltages} message]} {
      give_up "the analysis of $rail did not run: $message"
    }
    if {![file exists $voltages]} {
      give_up "the analysis of $rail wrote no voltages"
    }

    # Find the node furthest from the rail's own voltage
    set nominal [expr {$rail eq "VDD" ? $supply : 0.0}]
    set channel [open $voltages]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      give_up "$voltages starts with an unknown header: $header"
    }
    set worst -1.0
    set nodes 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        give_up "unparsed line in $voltages: $line"
      }
      set drop [expr {abs($nominal - [lindex $fields 5])}]
      if {$drop > $worst} {
        set worst $drop
        set where $fields
      }
      incr nodes
    }
    close $channel
    if {$nodes == 0} {
      give_up "$voltages holds no node"
    }
    set percent [expr {100.0 * $worst / $supply}]
    lassign $where instance terminal layer x y
    set line [format "%s %s: %d sources, worst drop %.2f mV, %.2f%% of %.2f V, at %s (%s %s, %.2f um, %.2f um) of %d nodes" \
      $rail [expr {$feed eq "ends" ? "end-fed" : "fed along"}] [dict get $sources $rail $feed] \
      [expr {$worst * 1e3}] $percent $supply $instance $layer $terminal $x $y $nodes]
    puts "  info $line"
  }
}

puts "IR DONE: the drop of both rails is reported"
exit 0
