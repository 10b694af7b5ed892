# Ring reset padding

set block [ord::get_db_block]

# Pad the ring reset once, at its synchronizer
# ring_clk carries 200 ps of hold uncertainty, and the synchronized reset
# reaches some 209 held ring registers and the ring clock gates through
# about 80 ps of logic. Hold repair pads at the end of the worst path, which
# here is each register's own reset gate, so it would put four or five delay
# cells on every bit. A chain at the register's output covers every one of
# them, so delay cells are added there, one at a time, until the worst hold
# path through the output clears the margin at the fast corner. Each cell
# is placed at the register, and legalization after the repair moves it to
# the nearest free site.
set reset_margin 25.0
set reset_cell_limit 16
set reset_cell HB4xp67_ASAP7_75t_R

set reset_register ""
foreach inst [$block getInsts] {
  if {[string match {u_ring_reset.rst*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  utl::error FLW 941 "No ring reset register u_ring_reset.rst."
}
set reset_output ""
foreach iterm [$reset_register getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set reset_output $iterm
  }
}
if {$reset_output eq ""} {
  utl::error FLW 942 "The ring reset register [$reset_register getName] drives no net."
}
set reset_pin "[$reset_register getName]/[[$reset_output getMTerm] getName]"

proc reset_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin] -scenes fast \
    -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 943 "No hold path through $pin at the fast corner."
  }
  get_property [lindex $paths 0] slack
}

# Add delay cells until the reset's hold paths clear the margin
set dbu [$block getDbUnitsPerMicron]
lassign [$reset_output getAvgXY] found reset_x reset_y
set location [list [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]
set slack [reset_hold_slack $reset_pin]
puts [format "Ring reset: worst hold slack through %s %.1f ps at the fast corner" $reset_pin $slack]
set reset_cells {}
while {$slack < $reset_margin} {
  if {[llength $reset_cells] >= $reset_cell_limit} {
    utl::error FLW 944 [format "Ring reset: %d delay cells leave %.1f ps of hold slack." \
      [llength $reset_cells] $slack]
  }
  set net [$reset_output getNet]
  set cell [insert_buffer -buffer_cell $reset_cell -net [$net getName] -location $location \
    -buffer_name ring_reset_delay -net_name ring_reset_delay]
  lappend reset_cells [get_full_name $cell]
  estimate_parasitics -placement
  set before $slack
  set slack [reset_hold_slack $reset_pin]
  puts [format "Ring reset: %s added, worst hold slack %.1f ps" [get_full_name $cell] $slack]
  if {$slack < $before + 1.0} {
    utl::error FLW 945 [format "Ring reset: a delay cell moved the slack from %.1f to %.1f ps only." \
      $before $slack]
  }
}
puts "Ring reset: [llength $reset_cells] delay cells at [format {%.2f %.2f} {*}$location] um: $reset_cells"
