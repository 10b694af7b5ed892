# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]

# Find the band between the two macro rows
# Macros are not placed yet when this runs, so the band is bounded by the
# tallest macro standing against the north and the south edge of the core.
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  }
}
set band_bottom [expr {[$core yMin] / double($dbu) + $macro_height + 2.0}]
set band_top [expr {[$core yMax] / double($dbu) - $macro_height - 2.0}]
puts [format "Pins: band from %.2f to %.2f um" $band_bottom $band_top]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Request port on the west edge, beside the band
set request [port_names {req_valid req_ready req_key* req_op* req_tag*}]
set_io_pin_constraint -pin_names $request -region [format "left:%.2f-%.2f" $band_bottom $band_top]

# Response and eviction ports on the east edge, beside the band
set response [port_names {rsp_* evict_*}]
set_io_pin_constraint -pin_names $response -region [format "right:%.2f-%.2f" $band_bottom $band_top]

# Ring, its clock and reset at the centre of the north edge, above the ring node
set centre [expr {$die_width / 2}]
set ring [port_names {ring_*}]
set_io_pin_constraint -pin_names $ring -region [format "top:%.2f-%.2f" [expr {$centre - 45}] [expr {$centre + 45}]]

# Core clock, reset and scan at the centre of the south edge
set test [port_names {clk rst_n scan_*}]
set_io_pin_constraint -pin_names $test -region [format "bottom:%.2f-%.2f" [expr {$centre - 30}] [expr {$centre + 30}]]
