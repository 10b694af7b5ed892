# Clock tree report by branch

# Load the tree at SS, TT and FF
# The flow defines the slow and fast scenes. The typical one takes the
# platform's typical cell libraries and the macros' own, which are typical
# only.
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
set ::env(CORNERS) "slow typical fast"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set corner_of {slow SS typical TT fast FF}
set scenes [lmap scene [sta::scenes] {$scene name}]
if {[lsort $scenes] ne [lsort [dict keys $corner_of]]} {
  utl::error FLW 971 "The session has the scenes $scenes, not [dict keys $corner_of]."
}

# Time the tree as the tree step does
# The tree step estimates clock wires on M5 (cts_setup.tcl), and its log
# gives the arrivals on that estimate.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Branch of a register, by hierarchy, or of a spare flop by its clock
proc branch_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_shard\[(\d+)\]\.} $name -> shard]} {
    return shard$shard
  }
  set unit [lindex [split $name ./] 0]
  if {$unit in {u_req_stage u_hash_unit u_core_start u_core_reset u_config_cdc u_counter_cdc}} {
    return west_logic
  }
  if {$unit in {u_rsp_merge u_evict_merge}} {
    return east_logic
  }

  # Follow a spare flop's clock up to its branch head
  if {[string match spare_* $unit]} {
    set net [[[[ord::get_db_block] findInst $unit] findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^clk_branch_(\w+)$} [$inst getName] -> branch]} {
        return $branch
      }
      set input [$inst findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return unassigned
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register arrivals, midway between early and late as sign-off takes them
# The helper's list holds the SRAM clock pins too under the router, and
# sign-off leaves them out, so they are dropped here.
set arrivals [dict create]
foreach clock {clk ring_clk} {
  puts "Tree report: measuring the register arrivals of $clock"
  set sinks [::clock_arrival::sinks $clock]
  foreach scene $scenes {
    if {![dict exists $sinks $scene]} {
      utl::error FLW 972 "No register arrival of $clock at the $scene scene."
    }
    dict for {pin time} [dict get $sinks $scene] {
      if {![get_property [get_cells -of_objects $pin] is_memory]} {
        dict set arrivals $clock $scene $pin $time
      }
    }
  }
}

# Group the clk registers by branch
set branches {shard0 shard1 shard2 shard3 west_logic east_logic}
set members [dict create]
dict for {pin time} [dict get $arrivals clk fast] {
  dict lappend members [branch_of [get_full_name $pin]] $pin
}
foreach branch $branches {
  if {![dict exists $members $branch]} {
    utl::error FLW 973 "No clk register belongs to branch $branch."
  }
}
if {[dict exists $members unassigned]} {
  lappend branches unassigned
  puts "Tree report: [llength [dict get $members unassigned]] clk registers belong to no branch, such as\
[get_full_name [lindex [dict get $members unassigned] 0]]"
}

# Find the port registers
# As in sign-off's clocks check, these capture a path from a clocked data
# input or launch a path to a data output.
puts "Tree report: finding the port registers"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
proc instance_of {pin} {
  regsub {/[^/]*$} [get_full_name $pin] {} name
  return $name
}
set port_registers [dict create]
foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set capture [get_property $path endpoint_clock_pin]
  if {[llength [get_property $path startpoint_clock]] && [llength $capture]} {
    dict set port_registers [instance_of $capture] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
  dict set port_registers [instance_of [get_property $path startpoint]] 1
}

# Measure branches, clocks, port registers and macros at each corner
set csv {}
set branch_rows [dict create]
set clock_rows {}
set sram_rows [dict create]
set macros [lsort [lmap cell [get_cells -filter {is_memory == 1}] {get_full_name $cell}]]
if {![llength $macros]} {
  utl::error FLW 974 "The design has no SRAM macro."
}
foreach scene {slow typical fast} {
  set corner [dict get $corner_of $scene]
  puts "Tree report: measuring $corner"
  foreach branch $branches {
    set times [lmap pin [dict get $members $branch] {dict get $arrivals clk $scene $pin}]
    set figures [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    dict lappend branch_rows $branch {*}[lrange $figures 1 end]
    foreach quantity {registers min_ps mean_ps max_ps} value $figures {
      lappend csv [list $corner branch $branch $quantity $value]
    }
  }

  foreach clock {clk ring_clk} {
    set pins [dict get $arrivals $clock $scene]
    set times [dict values $pins]
    set clock_mean [mean $times]
    set farthest 0.0
    set farthest_name "none"
    set count 0
    dict for {pin time} $pins {
      set name [instance_of $pin]
      if {[dict exists $port_registers $name]} {
        incr count
        if {abs($time - $clock_mean) >= $farthest} {
          set farthest [expr {abs($time - $clock_mean)}]
          set farthest_name $name
        }
      }
    }
    if {!$count} {
      utl::error FLW 975 "No port register of $clock was found."
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$clock eq "clk"} {
      set means [lmap branch $branches {mean [lmap pin [dict get $members $branch] {dict get $pins $pin}]}]
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set mean_clk $clock_mean
    } else {
      set spread ""
    }
    lappend clock_rows [list $clock $corner [llength $times] $clock_mean $low $high [expr {$high - $low}] \
      $spread $count $farthest $farthest_name]
    foreach quantity {registers mean_ps min_ps max_ps skew_ps branch_spread_ps port_registers
        port_farthest_ps port_farthest_register} value [lrange [lindex $clock_rows end] 2 end] {
      if {$value ne ""} {
        lappend csv [list $corner clock $clock $quantity $value]
      }
    }
  }

  # Macros are timed as the tree step times them, by the late arrival
  foreach macro $macros {
    set pin [get_pins $macro/clk]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 976 "No arrival of clk at $macro/clk."
    }
    dict lappend sram_rows $macro $late [expr {$mean_clk - $late}]
    lappend csv [list $corner sram $macro arrival_ps $late]
    lappend csv [list $corner sram $macro lead_ps [expr {$mean_clk - $late}]]
  }
}

# Write the tables
set lines {}
lappend lines "Insertion delay of clk at the register clock pins by branch (ps)"
lappend lines [format "%-12s %9s   %-22s   %-22s   %-22s" branch registers "SS min/mean/max" \
  "TT min/mean/max" "FF min/mean/max"]
foreach branch $branches {
  set figures [dict get $branch_rows $branch]
  lappend lines [format "%-12s %9d   %6.1f %6.1f %6.1f     %6.1f %6.1f %6.1f     %6.1f %6.1f %6.1f" \
    $branch [llength [dict get $members $branch]] {*}$figures]
}
lappend lines ""
lappend lines "Clocks and port registers (ps; skew is the latest register less the earliest, spread the latest\
branch mean less the earliest)"
lappend lines [format "%-9s %-6s %9s %7s %7s %7s %6s %7s %6s %9s  %s" clock corner registers mean min max \
  skew spread ports farthest "port register"]
foreach row $clock_rows {
  lassign $row clock corner count clock_mean low high skew spread ports farthest name
  set spread [expr {$spread eq "" ? "-" : [format %.1f $spread]}]
  lappend lines [format "%-9s %-6s %9d %7.1f %7.1f %7.1f %6.1f %7s %6d %9.1f  %s" $clock $corner $count \
    $clock_mean $low $high $skew $spread $ports $farthest $name]
}
lappend lines ""
lappend lines "SRAM clock pins against the mean clk register arrival (ps, lead = mean - arrival)"
lappend lines [format "%-44s %-15s %-15s %-15s" macro "SS arrival/lead" "TT arrival/lead" "FF arrival/lead"]
foreach macro $macros {
  lappend lines [format "%-44s %7.1f %6.1f  %7.1f %6.1f  %7.1f %6.1f" $macro {*}[dict get $sram_rows $macro]]
}

set stem $::env(REPORTS_DIR)/4_cts_tree
set handle [open $stem.rpt w]
puts $handle [join $lines \n]
close $handle
set handle [open $stem.csv w]
puts $handle "corner,kind,name,quantity,value"
foreach row $csv {
  lassign $row corner kind name quantity value
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  puts $handle [join [list $corner $kind $name $quantity $value] ,]
}
close $handle
foreach line $lines {
  puts "Tree report: $line"
}
puts "Tree report: wrote $stem.rpt and $stem.csv"
