# Timing repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup at both corners, which the slow one binds
# Hold waits for the clock tree: with ideal clocks it would pad paths that
# the tree changes.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Take out the hold buffers that the setup repair added
# The layout tool's setup repair also pads a few hold ends. With ideal
# clocks those were SRAM inputs, which the tree then clocks ahead of the
# registers: their 14 buffers left 54 to 70 ps of hold slack at FF on the
# routed design. Hold is repaired once the tree stands.
set placement_hold_buffers [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
if {[llength $placement_hold_buffers]} {
  remove_buffers {*}$placement_hold_buffers
  puts "Placement: removed [llength $placement_hold_buffers] hold buffers of the setup repair"
}

# Put back port buffers that timing-driven placement took out
# Global placement removed the input buffer of evict_ready once, so that
# the port met logic directly. Each switching port gets a buffer at its pin
# again, kept from later repairs. Clocks are buffered by the tree, and
# scan_mode is constant in every mode. scan_en switches in capture mode, where
# a scan flop left on the port's own net had 0.4 ps of hold at FF, so it is
# buffered like the data ports.
set block [ord::get_db_block]
set port_buffer BUFx3_ASAP7_75t_L
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk ring_clk scan_mode}} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
      continue
    }
  } else {
    set driver [lsearch -inline -all -not [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $driver] == 1 && [is_buffer [lindex $driver 0]] && [llength $iterms] == 1} {
      continue
    }
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set plain [string map {[ _ ] _} $name]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
    -buffer_name port_buffer_$plain -net_name port_net_$plain]
  set_dont_touch $buffer
  puts "Ports: buffered $name"
}

# Keep the scan flops off the scan_en port buffer's own net
# The repair's tree for scan_en can leave a flop beside the pin on the port's
# net, where the port buffer is then its only delay. One such flop had
# 17.8 ps of scan_en hold at FF once routed, where the tree's next level had
# 53.8 ps, so every load of that net that is not a buffer moves onto the
# output of the nearest buffer of the tree.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffer [[lindex [$enable_net getITerms] 0] getInst]
set enable_buffer_net [[$enable_buffer findITerm Y] getNet]
set tree_outputs {}
set stray {}
foreach iterm [$enable_buffer_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[is_buffer [$iterm getInst]]} {
    lappend tree_outputs [[$iterm getInst] findITerm Y]
  } else {
    lappend stray $iterm
  }
}
if {[llength $stray] && ![llength $tree_outputs]} {
  utl::error FLW 951 "scan_en has no buffer tree behind its port buffer."
}
foreach iterm $stray {
  set nearest ""
  foreach output $tree_outputs {
    lassign [$output getAvgXY] found x y
    lassign [$iterm getAvgXY] found load_x load_y
    set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$nearest eq "" || $length < $nearest_length} {
      set nearest $output
      set nearest_length $length
    }
  }
  $iterm disconnect
  $iterm connect [$nearest getNet]
  puts "Ports: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [[$nearest getInst] getName]"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
  > $reports/3_place_paths.rpt
report_cell_usage -verbose > $reports/3_place_cells.rpt

# Save the placed design, and a DEF for the early sign-off check
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_def $::env(RESULTS_DIR)/3_place.def
