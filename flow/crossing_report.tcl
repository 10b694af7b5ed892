# Hold across unit crossings

# Unit of a register or clock gate, from its name
# The unit is the module instance that holds the cell, leaving out generate
# blocks and clock-gate wrappers (u_*gate), so that a queue entry's flops and
# its gate belong to the queue. A shard's own pipeline registers are split
# by stage (s1_*, wb_* and so on), since most of its short paths run from
# one stage to the next.
proc register_unit {name} {
  set name [string map {\\ {}} $name]
  regsub {/[^/]*$} $name {} name
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  set register [lindex $parts end]
  set parts [lrange $parts 0 end-1]
  set stage ""
  if {[regexp {^(s\d|wb)_} $register -> stage]} {
    set stage ".${stage}_*"
  }
  while {[llength $parts] && [regexp {^(g_.*|u_.*gate)$} [lindex $parts end]]} {
    set parts [lrange $parts 0 end-1]
    set stage ""
  }
  if {![llength $parts]} {
    return top$stage
  }
  return [join $parts .]$stage
}

# Crossing classes of one shard: label, start, end, and the names that
# select the start and end cells
proc shard_crossings {shard} {
  set prefix [format {^g_shard\[%d\]\.u_shard\.} $shard]
  set queue "g_shard\[$shard\].u_shard.u_queue"
  list \
    [list "hash unit to queue" u_hash_unit $queue \
      {^u_hash_unit\.(?!hash_valid|hash_select)} "${prefix}u_queue\\."] \
    [list "dispatch to queue" "u_hash_unit, u_core_start" $queue \
      {^(u_hash_unit\.hash_(valid|select)|u_core_start\.shard_(table|count))} "${prefix}u_queue\\."] \
    [list "counters to holding register" "g_shard\[$shard\] counters" u_counter_cdc.hold \
      "${prefix}(occupancy|evictions)\\\[" {^u_counter_cdc\.hold\[}] \
    [list "shard to response merge" "g_shard\[$shard\]" u_rsp_merge \
      [format {^g_shard\[%d\]\.} $shard] {^u_rsp_merge\.}] \
    [list "shard to eviction merge" "g_shard\[$shard\]" u_evict_merge \
      [format {^g_shard\[%d\]\.} $shard] {^u_evict_merge\.}] \
    [list "S1 to write-back bucket row" "g_shard\[$shard\] s1_bucket_row" "g_shard\[$shard\] wb_bucket_row" \
      "${prefix}s1_bucket_row\\\[" "${prefix}wb_bucket_row\\\["]
}

proc crossing_path {path} {
  format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Add each new end of a clk register-to-register path to its unit pair
proc add_pair_paths {pairs_name seen_name paths} {
  upvar $pairs_name pairs $seen_name seen
  foreach path $paths {
    if {[get_name [get_property $path startpoint_clock]] ne "clk" ||
        [get_name [get_property $path endpoint_clock]] ne "clk"} {
      continue
    }
    set end_pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $end_pin]} {
      continue
    }
    dict set seen $end_pin 1
    set pair [list [register_unit [get_full_name [get_property $path startpoint]]] [register_unit $end_pin]]
    set slack [get_property $path slack]
    if {![dict exists $pairs $pair]} {
      dict set pairs $pair [list $slack 0 0 [crossing_path $path]]
    }
    lassign [dict get $pairs $pair] worst under_zero under_five text
    if {$slack < $worst} {
      set worst $slack
      set text [crossing_path $path]
    }
    dict set pairs $pair [list $worst [expr {$under_zero + ($slack < 0)}] [expr {$under_five + ($slack < 5)}] $text]
  }
}

# Print the hold slack of each crossing class and the worst unit pairs
# Call it on propagated clocks before hold repair. Each class gives its
# worst slack and the ends under 0 and under 5 ps, at one path per end.
# A class whose start or end cells are missing, or that finds no path,
# stops the step, so that a renamed unit can't pass unseen.
proc report_crossing_hold {{report ""} {scene fast}} {
  set lines {}
  set row_format "%-29s %-26s %-30s %8s %7s %7s  %s"

  # Collect registers and clock gates by name
  set cells [dict create]
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set starts [dict values $cells]
  foreach cell [get_cells -quiet -filter {ref_name =~ ICG*}] {
    dict set cells [get_full_name $cell] $cell
  }
  set names [dict keys $cells]
  set shards [lsort -integer -unique [lmap name $names {
    if {![regexp {^g_shard\[(\d+)\]\.} $name -> shard]} continue
    set shard
  }]]
  if {![llength $shards]} {
    utl::error FLW 961 "No register belongs to a shard (g_shard\[k\])."
  }

  # Time each class
  lappend lines "Hold at $scene before repair, by crossing class (ps)"
  lappend lines [format $row_format class start end worst "< 0" "< 5" "worst path"]
  foreach shard $shards {
    foreach crossing [shard_crossings $shard] {
      lassign $crossing label start end start_pattern end_pattern
      set from [lmap name [lsearch -all -inline -regexp $names $start_pattern] {dict get $cells $name}]
      set to [lmap name [lsearch -all -inline -regexp $names $end_pattern] {dict get $cells $name}]
      if {![llength $from] || ![llength $to]} {
        utl::error FLW 962 "Crossing \"$label\" of shard $shard has [llength $from] start and [llength $to] end cells."
      }
      set worst [find_timing_paths -path_delay min -scenes $scene -from $from -to $to \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $worst]} {
        utl::error FLW 963 "Crossing \"$label\" of shard $shard ($start to $end) finds no path."
      }
      set worst [lindex $worst 0]
      set near [find_timing_paths -path_delay min -scenes $scene -from $from -to $to -slack_max 5 \
        -group_path_count [expr {4 * [llength $to]}] -endpoint_path_count 1]
      set under_zero [dict create]
      set under_five [dict create]
      foreach path $near {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$slack < 5} {
          dict set under_five $pin 1
        }
        if {$slack < 0} {
          dict set under_zero $pin 1
        }
      }
      lappend lines [format $row_format $label $start $end [format %.1f [get_property $worst slack]] \
        [dict size $under_zero] [dict size $under_five] [crossing_path $worst]]
    }
  }

  # Rank the unit pairs on clk by their worst end
  # The ends under 5 ps come first, then the worst ends of the design until
  # 20 pairs are found. Each end counts under the pair of its worst path.
  set pairs [dict create]
  set seen [dict create]
  set ends [dict values $cells]
  add_pair_paths pairs seen [find_timing_paths -path_delay min -scenes $scene -from $starts -to $ends \
    -slack_max 5 -group_path_count [expr {4 * [llength $ends]}] -endpoint_path_count 1]
  foreach count {250 1000 4000 16000} {
    if {[dict size $pairs] >= 20} {
      break
    }
    add_pair_paths pairs seen [find_timing_paths -path_delay min -scenes $scene -from $starts -to $ends \
      -group_path_count $count -endpoint_path_count 1]
  }
  if {![dict size $pairs]} {
    utl::error FLW 964 "No register-to-register hold path on clk was found."
  }
  set ranked [lsort -real -index {1 0} [lmap pair [dict keys $pairs] {list $pair [dict get $pairs $pair]}]]
  lappend lines ""
  lappend lines "Hold at $scene before repair, the 20 worst unit pairs on clk (ps)"
  lappend lines [format "%-44s %-44s %8s %7s %7s  %s" start end worst "< 0" "< 5" "worst path"]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry pair figures
    lassign $figures worst under_zero under_five text
    lappend lines [format "%-44s %-44s %8.1f %7d %7d  %s" {*}$pair $worst $under_zero $under_five $text]
  }

  foreach line $lines {
    puts "Crossing hold: $line"
  }
  if {$report ne ""} {
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
  }
}
