# Delay at FF of the spare delay cells of each ring cluster, in series

# Run with: sta -exit scripts/spare_delay.tcl
# Environment: LIBS (FF Liberty files), CHAINS (from scripts/spare_inventory.tcl),
# OUT (the inventory, to which the delays are added), SLEW (input transition, ps)
foreach name {LIBS CHAINS OUT SLEW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "spare-inventory FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(CHAINS) $::env(OUT) {*}$::env(LIBS)] {
  if {![file readable $path]} {
    puts "spare-inventory FAIL: $path cannot be read"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    puts "spare-inventory FAIL: $lib cannot be read: $message"
    exit 1
  }
}
if {[catch {read_verilog $::env(CHAINS)} message] || [catch {link_design spare_delay_chains} message]} {
  puts "spare-inventory FAIL: $::env(CHAINS) cannot be read or linked: $message"
  exit 1
}

# Drive each chain with the given transition and load it with one input of
# its own last cell, as the next delay cell of a longer chain would
set_input_transition $::env(SLEW) [all_inputs]
foreach port [get_ports *_out] {
  set prefix [regsub {_out$} [get_full_name $port] {}]
  set last [lindex [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"] 0]
  set cell [get_property [get_cells -of_objects $last] ref_name]
  set input [lindex [get_lib_pins */$cell/* -filter "direction == input"] 0]
  set_load [get_property $input capacitance] $port
}

# Time each chain's rising and falling path
set out [open $::env(OUT) a]
puts $out ""
puts $out "# Delay cells of the clusters near the ring node, each cluster's in series, at FF"
puts $out "# input transition $::env(SLEW) ps, load one delay cell input; Liberty: [join [lmap lib $::env(LIBS) {file tail $lib}] {, }]"
puts $out "# cluster cells rise_ps fall_ps worst_ps delay_cells"
set total 0.0
set clusters 0
set figures {}
set inputs [lsort [lmap port [get_ports *_in] {get_full_name $port}]]
foreach port $inputs {
  set prefix [regsub {_in$} $port {}]
  set delays {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -unconstrained -path_delay max -from [get_ports $port] -${edge}_to [get_ports ${prefix}_out]]
    if {[llength $ends] == 0} {
      puts "spare-inventory FAIL: no $edge path through the delay cells of $prefix"
      exit 1
    }
    lappend delays [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  }
  set names [lsort -dictionary [lmap cell [get_cells ${prefix}_delay_*] {get_full_name $cell}]]
  set cells [llength $names]
  set worst [tcl::mathfunc::max {*}$delays]
  puts $out [format "%s %d %.1f %.1f %.1f %s" $prefix $cells {*}$delays $worst [join $names ,]]
  lappend figures [format "%s %.1f ps (%d cells)" $prefix $worst $cells]
  set total [expr {$total + $worst}]
  incr clusters
}
puts $out [format "# total over %d ring clusters %.1f ps" $clusters $total]
puts $out ""
puts $out "# Path of the first ring cluster"
close $out
if {$clusters == 0} {
  puts "spare-inventory FAIL: no ring cluster to time"
  exit 1
}
set first [regsub {_in$} [lindex $inputs 0] {}]
sta::redirect_file_append_begin $::env(OUT)
report_checks -unconstrained -path_delay max -from [get_ports ${first}_in] -to [get_ports ${first}_out] \
  -fields {slew cap} -digits 1
sta::redirect_file_end
foreach figure $figures {
  puts "spare-inventory: $figure at FF"
}
puts [format "spare-inventory: %d ring clusters, %.1f ps in all at FF" $clusters $total]
exit 0
