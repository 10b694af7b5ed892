# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 911 "Port scan_en drives no net."
}

# Swap each DFFHQN for the SDFH of its size and threshold
# SE goes to scan_en now; SI stays open until the chains are stitched after
# global placement. The new flop takes the old one's name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

# Check that every flop can now shift
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  utl::error FLW 913 "[llength $left] flops have no scan twin, such as [lindex $left 0]."
}
puts "Scan: swapped $swapped flops for scan flops"
