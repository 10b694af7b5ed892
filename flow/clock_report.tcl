# Timing, clock and hold-buffer report

# Sourced with ::report_stem set to the stage's name
set block [ord::get_db_block]
set stem $::env(REPORTS_DIR)/$::report_stem
set scenes [lmap scene [sta::scenes] {$scene name}]

# Write slack, skew and latency at each corner
report_worst_slack -max -digits 1 > ${stem}_timing.rpt
report_tns -max -digits 1 >> ${stem}_timing.rpt
report_worst_slack -min -digits 1 >> ${stem}_timing.rpt
report_tns -min -digits 1 >> ${stem}_timing.rpt
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> ${stem}_timing.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> ${stem}_timing.rpt
  report_clock_skew -setup -scenes $scene -digits 1 >> ${stem}_timing.rpt
  report_clock_skew -hold -scenes $scene -digits 1 >> ${stem}_timing.rpt
  report_clock_latency -scenes $scene -digits 1 >> ${stem}_timing.rpt
}

# Count the hold buffers, and those in chains that end at an SRAM input
set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set sram_hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr sram_hold_buffers
      set net ""
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
    }
  }
}

# Find the registers on port paths
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers $block]

# Measure each port register's clock arrival against its clock's mean
if {[info commands ::clock_arrival::sinks] eq "" && [info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [::clock_arrival::sinks $name]
  } else {
    set arrivals [dict create]
    dict for {pin corners} [lindex [::clock_arrival::measure $name] 1] {
      dict for {corner time} $corners {
        dict set arrivals $corner $pin [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set low 1e9
    set high -1e9
    set spread 0
    set worst ""
    set count 0
    dict for {pin time} $pins {
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set inst_name [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $port_registers [$inst_name getName]]} {
        incr count
        if {abs($time - $mean) > $spread} {
          set spread [expr {abs($time - $mean)}]
          set worst [$inst_name getName]
        }
      }
    }
    lappend summary [format "clock %s %s: %d registers, mean arrival %.1f, range %.1f to %.1f;\
%d port registers, farthest %.1f from the mean (%s)" \
      $name $corner [dict size $pins] $mean $low $high $count $spread $worst]
  }
}
# Measure the SRAM clock pins against the register mean
foreach scene $scenes {
  set low 1e9
  set high -1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
    }
  }
  lappend summary [format "SRAM clock pins %s: arrival %.1f to %.1f" $scene $low $high]
}
lappend summary "cells $cells, hold buffers $hold_buffers, of them $sram_hold_buffers at SRAM inputs"

set handle [open ${stem}_summary.rpt w]
foreach line $summary {
  puts $handle $line
  puts "Report: $line"
}
close $handle
