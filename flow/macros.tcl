# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Find the 24 macros by instance and master name
set expected_master {
  u_key0 fakeram7_256x256
  u_key1 fakeram7_256x256
  u_bucket_hi fakeram_256x128
  u_bucket_lo fakeram_256x64
  u_free_list fakeram_256x64
  u_recency fakeram7_256x32
}
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^g_shard\\?\[([0-3])\\?\]\.u_shard\.(u_key0|u_key1|u_bucket_hi|u_bucket_lo|u_recency|u_free_list)\.} $name -> shard memory]} {
    utl::error FLW 901 "Macro $name is not one of the shard memories."
  }
  if {[$master getName] ne [dict get $expected_master $memory]} {
    utl::error FLW 902 "Macro $name is a [$master getName], not a [dict get $expected_master $memory]."
  }
  dict set macros $shard $memory $inst
}
if {[dict size $macros] != 4} {
  utl::error FLW 903 "Found macros of [dict size $macros] shards, not 4."
}
dict for {shard memories} $macros {
  if {[dict size $memories] != 6} {
    utl::error FLW 904 "Shard $shard has [dict size $memories] macros, not 6."
  }
}

proc macro_width {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}
}

# Size the channels
# Pins face each other across the key-store channel, the channel between the
# high bucket and the low bucket column, and the centre channel between the two
# recency macros. The last two keep their least width, and the key-store
# channel, which carries most nets, takes the rest of the core width.
set pair_channel 12.0
set centre_channel 12.0
set least_key_channel 20.0
set half_macro_width 0.0
foreach memory {u_key0 u_key1 u_bucket_hi u_bucket_lo u_recency} {
  set half_macro_width [expr {$half_macro_width + [macro_width [dict get $macros 0 $memory]]}]
}
set key_channel [expr {($core_width - 2 * $half_macro_width - 2 * $pair_channel - $centre_channel) / 2}]
puts [format "Macros: %.2f um a half row, key-store channel %.2f um, other channels %.2f um" \
  $half_macro_width $key_channel $pair_channel]
if {$key_channel < $least_key_channel} {
  utl::error FLW 905 [format "The core is %.2f um too narrow for the macro rows." \
    [expr {2 * ($least_key_channel - $key_channel)}]]
}

# Lay out one half row from the outer edge to the centre
# Each entry is memory, offset from the outer edge, and whether its pins face
# the centre. Fakeram pins lie on the left edge, so a west macro is mirrored
# about y to face the centre and an east macro to face the outer edge.
set key_width [macro_width [dict get $macros 0 u_key0]]
set bucket_width [macro_width [dict get $macros 0 u_bucket_hi]]
set column_width [macro_width [dict get $macros 0 u_bucket_lo]]
set offset_key1 [expr {$key_width + $key_channel}]
set offset_bucket_hi [expr {$offset_key1 + $key_width}]
set offset_column [expr {$offset_bucket_hi + $bucket_width + $pair_channel}]
set offset_recency [expr {$offset_column + $column_width}]
set half_row [list \
  u_key0 0.0 1 \
  u_key1 $offset_key1 0 \
  u_bucket_hi $offset_bucket_hi 1 \
  u_bucket_lo $offset_column 0 \
  u_free_list $offset_column 0 \
  u_recency $offset_recency 1]

# Shards 0 and 2 stand in the north row, 1 and 3 in the south row mirrored
# about x, so that read data leaves every macro at the end nearest the band.
# Shards 0 and 1 take the west half.
# place_macro puts the pins on tracks and may move a macro up by part of a
# track, so the north row is placed one M4 pitch lower to stay inside the core.
set track_margin 0.048

# The low bucket macro has M4 pins 48 nm from its end, and a wire into one of
# them breaks M4 spacing to the free-list macro where the two abut. Four M4
# pitches between them leave the router room.
set column_gap 0.192
foreach shard {0 1 2 3} {
  set north [expr {$shard == 0 || $shard == 2}]
  set west [expr {$shard == 0 || $shard == 1}]
  foreach {memory offset faces_centre} $half_row {
    set inst [dict get $macros $shard $memory]
    set width [macro_width $inst]
    set height [macro_height $inst]

    # Place along x from the outer edge
    if {$west} {
      set x [expr {$core_left + $offset}]
    } else {
      set x [expr {$core_right - $offset - $width}]
    }

    # Hang from the north edge or stand on the south edge, with the low bucket
    # macro outermost in its column
    set row_offset 0.0
    if {$memory eq "u_free_list"} {
      set row_offset [expr {[macro_height [dict get $macros $shard u_bucket_lo]] + $column_gap}]
    }
    if {$north} {
      set y [expr {$core_top - $row_offset - $height - $track_margin}]
    } else {
      set y [expr {$core_bottom + $row_offset}]
    }

    # Turn the pins toward their partner
    set pins_right [expr {$west ? $faces_centre : !$faces_centre}]
    if {$north} {
      set orientation [expr {$pins_right ? "MY" : "R0"}]
    } else {
      set orientation [expr {$pins_right ? "R180" : "MX"}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Report the result
set placed {}
dict for {shard memories} $macros {
  dict for {memory inst} $memories {
    lappend placed [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $placed] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "  %-45s %-18s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Leave the channels between macros to the routes
# Global placement keeps out of them, and repair can still put buffers at the
# macro pins there. Without rows in the 12-um channels, the hold buffers of
# the bucket and free-list inputs stood in the key-store channel, and their
# nets crossed key store 1 on M6 and overflowed it at its west edge.
set row_top [expr {$core_top - [macro_height [dict get $macros 0 u_key0]]}]
set row_bottom [expr {$core_bottom + [macro_height [dict get $macros 1 u_key0]]}]
set recency_width [macro_width [dict get $macros 0 u_recency]]
set pair_left [expr {$offset_bucket_hi + $bucket_width}]
set centre_left [expr {$offset_recency + $recency_width}]
set keep_out {}
foreach {left right} [list \
  [expr {$core_left + $key_width}] [expr {$core_left + $offset_key1}] \
  [expr {$core_right - $offset_key1}] [expr {$core_right - $key_width}] \
  [expr {$core_left + $pair_left}] [expr {$core_left + $offset_column}] \
  [expr {$core_right - $offset_column}] [expr {$core_right - $pair_left}] \
  [expr {$core_left + $centre_left}] [expr {$core_right - $centre_left}]] {
  foreach {bottom top} [list $row_top $core_top $core_bottom $row_bottom] {
    lappend keep_out [list $left $bottom $right $top]
  }
}

foreach box $keep_out {
  lassign $box left bottom right top
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
  puts [format "  keep-out %8.3f %8.3f %8.3f %8.3f" $left $bottom $right $top]
}

# Keep every cell out of the centre pockets
# The pockets between the two free-list macros, above and below the recency
# macros, lie as close to the bucket and free-list pins as the band does, but
# a net from there reaches those pins only on M6 across the back of the
# column. Logic, and later the hold buffers of those pins, overflowed M6 at
# the column edge, so the pockets lose their rows, get a blockage for global
# placement, and are left to the routes from the band to the recency pins.
set recency_height [macro_height [dict get $macros 0 u_recency]]
set pocket_left [expr {round(($core_left + $offset_recency) * $dbu)}]
set pocket_right [expr {round(($core_right - $offset_recency) * $dbu)}]
foreach {bottom top} [list \
  $row_top [expr {$core_top - $recency_height - $track_margin}] \
  [expr {$core_bottom + $recency_height}] $row_bottom] {
  set bottom [expr {round($bottom * $dbu)}]
  set top [expr {round($top * $dbu)}]
  odb::dbBlockage_create $block $pocket_left $bottom $pocket_right $top

  # Split each row that crosses the pocket into the parts beside it
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom} {
      continue
    }
    lassign [$row getOrigin] x y
    set pitch [$row getSpacing]
    set sites [$row getSiteCount]
    set west_sites [expr {($pocket_left - $x) / $pitch}]
    set east_first [expr {($pocket_right - $x + $pitch - 1) / $pitch}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $pitch
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east_first * $pitch}] $y $orient \
      $direction [expr {$sites - $east_first}] $pitch
  }
  puts [format "  pocket %8.3f %8.3f %8.3f %8.3f" [expr {$pocket_left / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$pocket_right / double($dbu)}] [expr {$top / double($dbu)}]]
}
