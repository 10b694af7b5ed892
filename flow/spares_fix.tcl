# Spare cells after detailed placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_grid.tcl]

# Gather each cluster's cells
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d\d_y\d)_} [$inst getName] -> prefix]} {
    dict lappend clusters $prefix $inst
  }
}

# Skip each cluster that legalization moved more than 3 um off its grid point
# The offset is that of the centre of the cluster's cells.
set limit 3000
set report [open $::env(REPORTS_DIR)/3_5_spares.rpt w]
puts $report "# cluster grid_x_um grid_y_um offset_x_um offset_y_um cells status"
set skipped 0
set fixed 0
dict for {prefix point} $spare_points {
  lassign $point x y
  if {![dict exists $clusters $prefix]} {
    utl::error FLW 952 "Cluster $prefix is missing after detailed placement."
  }
  set insts [dict get $clusters $prefix]
  set left [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  set offset_x [expr {($left + $right) / 2.0 - $x}]
  set offset_y [expr {($bottom + $top) / 2.0 - $y}]
  if {abs($offset_x) > $limit || abs($offset_y) > $limit} {
    set status skipped
    incr skipped
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${prefix}_* [$net getName]]} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
      odb::dbNet_destroy $net
    }
  } else {
    set status fixed
    incr fixed
    foreach inst $insts {
      $inst setPlacementStatus FIRM
    }
  }
  puts $report [format "%s %.3f %.3f %+.3f %+.3f %d %s" $prefix [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$offset_x / 1000.0}] [expr {$offset_y / 1000.0}] [llength $insts] $status]
  if {$status eq "skipped"} {
    puts [format "Spares: skipped %s, %.3f by %.3f um off its grid point after legalization" $prefix \
      [expr {$offset_x / 1000.0}] [expr {$offset_y / 1000.0}]]
  }
}
close $report
puts "Spares: fixed $fixed clusters in place, skipped $skipped"

# List every spare cell as legalized, for the layout check
set places [open $::env(RESULTS_DIR)/3_5_spares.txt w]
puts $places "# name cell x_dbu y_dbu orient"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]]} {
    puts $places "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
  }
}
close $places
