# Inventory of the spare cells of a layout

# Run with: openroad -exit -no_init scripts/spare_inventory.tcl
# Environment: PLATFORM_DIR (derived platform), DEF (final layout), OUT (the
# inventory), CHAINS (Verilog of the ring clusters' delay chains, which
# scripts/spare_delay.tcl times), USED_SPARES (the spares that a change
# takes, if any)
foreach name {PLATFORM_DIR DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "spare-inventory FAIL: $name is not set or cannot be read"
    exit 1
  }
}
foreach name {OUT CHAINS} {
  if {![info exists ::env($name)]} {
    puts "spare-inventory FAIL: $name is not set"
    exit 1
  }
}

# Read the layout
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# The flow's grid, mix and ring registers
source [file join [file dirname [info script]] .. flow spare_grid.tcl]
source [file join [file dirname [info script]] spare_common.tcl]
set ring_points [ring_register_points $block]
if {[llength $ring_points] == 0} {
  puts "spare-inventory FAIL: no register of the ring node is clocked from ring_clk"
  exit 1
}
if {[catch {read_used_spares} used_spares]} {
  puts "spare-inventory FAIL: $used_spares"
  exit 1
}

# Gather the spare cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d\d_y\d)_} [$inst getName] -> prefix]} {
    dict lappend clusters $prefix $inst
  }
}

# List each cluster: grid point, offset of its cells' centre, cells
# The offset is that of the centre of the cluster's cells' bounding box from
# the grid point, as flow/spares_fix.tcl measures it. A spare in use is
# marked with its gate and left out of the delay chains.
set out [open $::env(OUT) w]
puts $out "# Spare cells of $::env(DEF)"
puts $out [format "# grid of %d by %d over the band (%.3f, %.3f) to (%.3f, %.3f) um" $columns $rows \
  [um $band_left] [um $band_bottom] [um $band_right] [um $band_top]]
puts $out "# cluster grid_x_um grid_y_um offset_x_um offset_y_um cells nearest_ring_register_um"
if {[dict size $used_spares] > 0} {
  puts $out "#   name cell x_um y_um orient \[used gate\], spares in use from $::env(USED_SPARES)"
} else {
  puts $out "#   name cell x_um y_um orient"
}
set missing {}
set offsets_x {}
set offsets_y {}
set ring_chains {}
set cell_total 0
set used_marked {}
set used_clusters 0
dict for {prefix point} $spare_points {
  lassign $point x y
  set nearest [nearest_register $ring_points $x $y]
  if {![dict exists $clusters $prefix]} {
    lappend missing $prefix
    puts $out [format "%s %.3f %.3f missing - 0 %.1f" $prefix [um $x] [um $y] [um $nearest]]
    continue
  }
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $prefix]]
  set left [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  set offset_x [um [expr {($left + $right) / 2.0 - $x}]]
  set offset_y [um [expr {($bottom + $top) / 2.0 - $y}]]
  lappend offsets_x $offset_x
  lappend offsets_y $offset_y
  incr cell_total [llength $insts]
  puts $out [format "%s %.3f %.3f %+.3f %+.3f %d %.1f" $prefix [um $x] [um $y] $offset_x $offset_y [llength $insts] [um $nearest]]
  set delays {}
  set cluster_used 0
  foreach inst $insts {
    lassign [$inst getLocation] cell_x cell_y
    set line [format "  %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [um $cell_x] [um $cell_y] [$inst getOrient]]
    set used [dict exists $used_spares [$inst getName]]
    if {$used} {
      append line " used [lindex [dict get $used_spares [$inst getName]] 0]"
      lappend used_marked [$inst getName]
      set cluster_used 1
    }
    puts $out $line
    if {!$used && [regexp {_delay_(\d+)$} [$inst getName] -> index]} {
      lappend delays [list $index $inst]
    }
  }
  incr used_clusters $cluster_used
  if {$nearest <= $ring_reach_um * $dbu && [llength $delays] > 0} {
    dict set ring_chains $prefix [lmap entry [lsort -integer -index 0 $delays] {lindex $entry 1}]
  }
}
close $out

# Write the delay cells of each ring cluster as one chain in series
# Each chain runs from the port PREFIX_in through the cluster's delay cells,
# under their own names, to the port PREFIX_out.
set ports {}
set body {}
dict for {prefix insts} $ring_chains {
  lappend ports ${prefix}_in ${prefix}_out
  lappend body "  input ${prefix}_in;" "  output ${prefix}_out;"
  set from ${prefix}_in
  set count [llength $insts]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $insts $index]
    set master [$inst getMaster]
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set input [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set output [$mterm getName]
      }
    }
    set to [expr {$index == $count - 1 ? "${prefix}_out" : "${prefix}_n$index"}]
    if {$to ne "${prefix}_out"} {
      lappend body "  wire $to;"
    }
    lappend body "  [$master getName] [$inst getName] (.$input\($from\), .$output\($to\));"
    set from $to
  }
}
set chains [open $::env(CHAINS) w]
puts $chains "// Delay cells of the spare clusters near the ring node, each cluster's in series"
puts $chains "module spare_delay_chains ([join $ports {, }]);"
puts $chains [join $body "\n"]
puts $chains "endmodule"
close $chains

# Summary
if {[llength $offsets_x] == 0} {
  puts "spare-inventory FAIL: no cluster on the grid"
  exit 1
}
puts [format "spare-inventory: %d clusters, %d cells; offsets from the grid points %+.3f to %+.3f um in x, %+.3f to %+.3f um in y" \
  [expr {[dict size $spare_points] - [llength $missing]}] $cell_total \
  [tcl::mathfunc::min {*}$offsets_x] [tcl::mathfunc::max {*}$offsets_x] \
  [tcl::mathfunc::min {*}$offsets_y] [tcl::mathfunc::max {*}$offsets_y]]
puts "spare-inventory: [dict size $ring_chains] clusters within $ring_reach_um um of a ring-node register,\
 with [join [lsort -unique [lmap insts [dict values $ring_chains] {llength $insts}]] { or }] delay cells:\
 [join [dict keys $ring_chains] {, }]"
if {[dict size $used_spares] > 0} {
  set unmarked [lmap name [dict keys $used_spares] {expr {$name in $used_marked ? [continue] : $name}}]
  puts "spare-inventory: [llength $used_marked] spares in use in $used_clusters clusters, marked used,\
 [expr {$cell_total - [llength $used_marked]}] unused"
  if {[llength $unmarked] > 0} {
    puts "spare-inventory FAIL: [llength $unmarked] used spares of [file tail $::env(USED_SPARES)] are in no cluster:\
 [join $unmarked { }]"
    exit 1
  }
}
if {[llength $missing] > 0} {
  puts "spare-inventory FAIL: [llength $missing] clusters missing: [join $missing { }]"
  exit 1
}
exit 0
