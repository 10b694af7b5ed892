# Opcode 3 as peek, in metal on release 1.5's routed database

# Environment: ODB (release 1.5's routed database), OUT (folder of the lists
# and the patched DEF), SLACK (the changed pins' slack in release 1.5, read
# unless PLAN_ONLY is 1)
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts "peek FAIL: $name is not set"
    exit 1
  }
}
set plan_only [expr {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY) == 1}]
set out_dir $::env(OUT)
file mkdir $out_dir

proc give_up {message} {
  puts "peek FAIL: $message"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Index the registers by their RTL names
# Register cells carry synthesis suffixes ($_DFF_P_ and the like) and escaped
# brackets, so the index strips both.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    give_up "register $name not found"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Layers of a net's routing
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc upper_layers {layers} {
  lsearch -all -inline -regexp $layers {^(V5|M6|V6|M7|V7|M8|V8|M9)$}
}

# Unused spares by kind, and the clusters' tie-high cells
# An unused spare has no net on its output.
set spares [dict create]
set tie_highs {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_x(\d+)_y(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> column row kind]} {
    continue
  }
  if {$kind eq "tiehi"} {
    lappend tie_highs $inst
  }
  if {[output_net $inst] ne "NULL"} {
    continue
  }
  dict lappend spares $kind $inst
}
foreach kind {nand2 nor2 inv ao22} {
  if {![dict exists $spares $kind]} {
    give_up "no unused spare of kind $kind"
  }
}
puts "peek: unused spares: [join [lmap {kind insts} $spares {format "%s %d" $kind [llength $insts]}] {, }]"

# Take the unused spare of a kind nearest to a point
proc nearest {insts point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc take_spare {kind point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    give_up "no unused spare of kind $kind is left"
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  return $best
}

# Edits, kept as a list and applied once every shard is found
# Each edit is: connect PIN NET, or a new gate: gate NAME SPARE {PIN NET ...}.
set edits {}
set changed_pins {}
set new_gates {}

proc move_pin {iterm net_name} {
  lappend ::edits [list move $iterm $net_name]
  lappend ::changed_pins $iterm
}

proc new_gate {name kind point inputs} {
  set inst [take_spare $kind $point]
  lappend ::edits [list gate $name $inst $inputs]
  lappend ::new_gates [list $name $inst $kind]
  return $name
}

# Find the reset's true-polarity nets
# The core reset register's QN output fans out through buffers and
# inverters.
set reset_register [register u_core_reset.rst]
set reset_nets {}
set pending [list [list [[$reset_register findITerm QN] getNet] 1]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {!$inverted} {
    lappend reset_nets $net
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [list [output_net $inst] $inverted]
    } elseif {[is_inverter $inst]} {
      lappend pending [list [output_net $inst] [expr {!$inverted}]]
    }
  }
}
puts "peek: [llength $reset_nets] nets carry the core reset at its true polarity"

# Nearest reset net below V5
proc reset_net_near {point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach net $::reset_nets {
    if {[llength [upper_layers [net_layers $net]]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [list $iterm]] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    give_up "no reset net below V5"
  }
  return [$best getName]
}

foreach shard {0 1 2 3} {
  set prefix "g_shard\[$shard\].u_shard"
  puts "peek: shard $shard"

  # Find the S3 opcode register and the inverters on its QN outputs
  # The scan flops have QN only. The inverters already on QN are weak
  # (INVxp33 in places), so the change takes its true-polarity opcode from
  # spare inverters of its own, beside the register.
  foreach bit {0 1} {
    set op_register($bit) [register "$prefix.s1_op\[$bit\]"]
    set op_low($bit) [[$op_register($bit) findITerm QN] getNet]
    set op_inverted($bit) {}
    foreach iterm [loads $op_low($bit)] {
      if {[is_inverter [$iterm getInst]]} {
        lappend op_inverted($bit) [output_net [$iterm getInst]]
      }
    }
  }
  set op_point [center [list [$op_register(0) findITerm QN] [$op_register(1) findITerm QN]]]
  foreach bit {0 1} {
    set op_high($bit) [new_gate "peek_s${shard}_op${bit}" inv $op_point [list A [$op_low($bit) getName]]]
  }

  # Collect the status decode
  # Gates that serve only the three status bits form the decode. Its inputs
  # are taken from the opcode register directly, from the inverters on it,
  # or from nets that must not depend on the opcode.
  set status_pins {}
  foreach bit {0 1 2} {
    lappend status_pins [[register "$prefix.wb_status\[$bit\]"] findITerm D]
  }
  set cone [dict create]
  set frontier $status_pins
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set source [driver [$iterm getNet]]
      if {$source eq "NULL"} {
        continue
      }
      set inst [$source getInst]
      if {[[$inst getMaster] isSequential] || [output_net $inst] in [concat $op_inverted(0) $op_inverted(1)]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  set shrinking 1
  while {$shrinking} {
    set shrinking 0
    dict for {name inst} $cone {
      foreach iterm [loads [output_net $inst]] {
        if {$iterm ni $status_pins && ![dict exists $cone [[$iterm getInst] getName]]} {
          dict unset cone $name
          set shrinking 1
          break
        }
      }
    }
  }
  set leaves {}
  foreach iterm $status_pins {
    lappend leaves $iterm
  }
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves $iterm
      }
    }
  }
  set opcode_pins {}
  foreach iterm $leaves {
    set net [$iterm getNet]
    set source [driver $net]
    if {$source ne "NULL" && [dict exists $cone [[$source getInst] getName]]} {
      continue
    }
    foreach bit {0 1} {
      if {$net eq $op_low($bit)} {
        lappend opcode_pins [list $iterm low $bit]
      } elseif {$net in $op_inverted($bit)} {
        lappend opcode_pins [list $iterm high $bit]
      }
    }
  }
  puts "peek: shard $shard: status decode of [dict size $cone] gates with [llength $opcode_pins] opcode inputs"
  if {[llength $opcode_pins] == 0} {
    give_up "shard $shard: the status decode reads no opcode"
  }

  # Check that the decode's other inputs do not depend on the opcode
  foreach iterm $leaves {
    set net [$iterm getNet]
    if {$net in [concat $op_low(0) $op_low(1) $op_inverted(0) $op_inverted(1)]} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [dict exists $cone [[$source getInst] getName]]} {
      continue
    }
    set seen [dict create]
    set walk [list $source]
    for {set depth 0} {$depth < 8 && [llength $walk]} {incr depth} {
      set next {}
      foreach out $walk {
        set inst [$out getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
          if {[string match "*.s1_op*" [string map {\\ {}} [$inst getName]]] && [string match "*shard?$shard?*" [$inst getName]]} {
            give_up "shard $shard: status input [pin_name $iterm] depends on s1_op through a shared gate"
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set up [driver [$input getNet]]
            if {$up ne "NULL"} {
              lappend next $up
            }
          }
        }
      }
      set walk $next
    }
  }

  # Decode the opcode for the status as a lookup when it is a peek
  # The decode reads op' = s1_op with 3 taken as 0: op'[0] = op[0] & !op[1],
  # op'[1] = op[1] & !op[0], each at the polarity its pins read.
  set point [center [lmap item $opcode_pins {lindex $item 0}]]
  set needed [lsort -unique [lmap item $opcode_pins {lrange $item 1 2}]]
  foreach kind_bit $needed {
    lassign $kind_bit polarity bit
    set other [expr {1 - $bit}]
    set name "peek_s${shard}_status_op${bit}_$polarity"
    if {$polarity eq "low"} {
      new_gate $name nand2 $point [list A $op_high($bit) B [$op_low($other) getName]]
    } else {
      new_gate $name nor2 $point [list A [$op_low($bit) getName] B $op_high($other)]
    }
  }
  foreach item $opcode_pins {
    lassign $item iterm polarity bit
    move_pin $iterm "peek_s${shard}_status_op${bit}_$polarity"
  }

  # Collect the recency multiplexer
  # Each bit is an OA gate, inverted into the register, with one data input
  # in each OR group; the group's other inputs are its select, low to pick it.
  foreach role {hit0 hit1 miss} {
    set select_pins($role) {}
  }
  for {set bit 0} {$bit < 15} {incr bit} {
    set d [[register "$prefix.wb_recency_row\[$bit\]"] findITerm D]
    set inverter [[driver [$d getNet]] getInst]
    if {![is_inverter $inverter]} {
      give_up "shard $shard: wb_recency_row\[$bit\] is not driven by an inverter"
    }
    set mux [[driver [[single_input $inverter] getNet]] getInst]
    if {![string match OA* [[$mux getMaster] getName]]} {
      give_up "shard $shard: wb_recency_row\[$bit\] has no OA gate ([[$mux getMaster] getName])"
    }
    set groups [dict create]
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [string index [[$iterm getMTerm] getName] 0] $iterm
      }
    }
    dict for {group iterms} $groups {
      set role ""
      foreach iterm $iterms {
        set source [driver [$iterm getNet]]
        set name [lindex [split [string map {\\ {}} [[$source getInst] getName]] $] 0]
        foreach candidate {hit0 hit1 miss} {
          if {$name eq "$prefix.s1_recency_$candidate\[$bit\]"} {
            set role $candidate
            set data $iterm
          }
        }
      }
      if {$role eq ""} {
        give_up "shard $shard: group $group of [$mux getName] has no recency data input"
      }
      foreach iterm $iterms {
        if {[$iterm getNet] ne [$data getNet]} {
          lappend select_pins($role) $iterm
        }
      }
    }
  }

  # Find where each select is gated
  # A select may reach the bits through buffers. Where the buffers serve the
  # multiplexer alone, the gate takes the top buffer's input that is wired
  # below V5, so the select nets keep their wiring; otherwise the
  # multiplexer's pins move to the gate.
  foreach role {hit0 hit1 miss} {
    set roots {}
    foreach iterm $select_pins($role) {
      set net [$iterm getNet]
      while {[is_buffer [[driver $net] getInst]]} {
        set net [[single_input [[driver $net] getInst]] getNet]
      }
      lappend roots $net
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      give_up "shard $shard: the $role select comes from [llength $roots] sources"
    }
    set root [lindex $roots 0]
    set net [lindex [lsort -unique [lmap iterm $select_pins($role) {$iterm getNet}]] 0]
    set pins $select_pins($role)
    if {[llength [lsort -unique [lmap iterm $pins {$iterm getNet}]]] == 1} {
      while {1} {
        set source [driver $net]
        set others [lmap iterm [loads $net] {expr {$iterm in $pins ? [continue] : $iterm}}]
        if {[llength $others]} {
          break
        }
        if {[is_buffer [$source getInst]]
            && ![llength [upper_layers [net_layers [[single_input [$source getInst]] getNet]]]]} {
          set pins [list [single_input [$source getInst]]]
          set net [[lindex $pins 0] getNet]
          continue
        }

        # Gate an input of an OR that drives the multiplexer alone
        # The OR passes a high hit select on, so the peek term can enter at
        # its input below V5, ahead of the OR's stronger drive.
        if {$role ne "miss" && [string match OR* [[[$source getInst] getMaster] getName]]} {
          foreach input [[$source getInst] getITerms] {
            if {[$input isInputSignal] && ![llength [upper_layers [net_layers [$input getNet]]]]} {
              set pins [list $input]
              set net [$input getNet]
              break
            }
          }
        }
        break
      }
    } else {
      set net $root
    }
    set gate_net($role) $net
    set gate_pins($role) $pins
    puts "peek: shard $shard: $role select from [$root getName], gated at [$net getName] ([llength $pins] pins)"
  }

  # Decode the peek in S3, beside the opcode register
  set peek [new_gate "peek_s${shard}_peek" nor2 $op_point [list A [$op_low(0) getName] B [$op_low(1) getName]]]
  set peek_low [new_gate "peek_s${shard}_peek_low" nand2 $op_point [list A $op_high(0) B $op_high(1)]]

  # Gate the hit selects off for a peek
  # A select is low to pick its row, so a peek drives both hit selects high.
  foreach role {hit0 hit1} {
    set name "peek_s${shard}_${role}_select"
    new_gate $name ao22 [center $gate_pins($role)] [list A1 [$gate_net($role) getName] B1 $peek]
    foreach iterm $gate_pins($role) {
      move_pin $iterm $name
    }
  }

  # Pick the miss row for a peek, except under reset
  # Reset drives every select high, which clears the row.
  set name "peek_s${shard}_miss_select"
  set point [center $gate_pins(miss)]
  new_gate $name ao22 $point [list A1 [$gate_net(miss) getName] A2 $peek_low \
    B1 [$gate_net(miss) getName] B2 [reset_net_near $point]]
  foreach iterm $gate_pins(miss) {
    move_pin $iterm $name
  }

  # Tie off the opcode term of the signature match
  # It is the OR of the S0 opcode's QN outputs, true unless the opcode is 3.
  set match_low0 [[[register "$prefix.s0_op\[0\]"] findITerm QN] getNet]
  set match_low1 [[[register "$prefix.s0_op\[1\]"] findITerm QN] getNet]
  set term NULL
  foreach iterm [loads $match_low0] {
    set inst [$iterm getInst]
    if {![string match OR2* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [lsort [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [[$input getNet] getName] : [continue]}}]]
    if {$inputs eq [lsort [list [$match_low0 getName] [$match_low1 getName]]]} {
      set term $inst
    }
  }
  if {$term eq "NULL"} {
    give_up "shard $shard: no OR of the S0 opcode's QN outputs"
  }
  set term_loads [loads [output_net $term]]
  puts "peek: shard $shard: opcode term [$term getName] feeds [llength $term_loads] match gates"
  set tie_net [output_net [nearest $tie_highs [center $term_loads]]]
  foreach iterm $term_loads {
    move_pin $iterm [$tie_net getName]
  }
}

# List the changed pins with their release 1.5 nets
set pins_out [open $out_dir/pins.tsv w]
puts $pins_out "# pin\trelease 1.5 net\tnew net"
foreach edit $edits {
  if {[lindex $edit 0] eq "move"} {
    lassign $edit - iterm net_name
    puts $pins_out "[pin_name $iterm]\t[[$iterm getNet] getName]\t$net_name"
  }
}
close $pins_out
puts "peek: [llength $changed_pins] pins move, [llength $new_gates] spare gates are taken"
if {$plan_only} {
  puts "peek: plan written to $out_dir/pins.tsv"
  exit 0
}

# Hold the hit selects to the rule on setup slack
# A select that takes a gate after it must have had at least 160 ps of setup
# slack at SS in release 1.5, or the gate would cost the clock target.
if {![info exists ::env(SLACK)] || ![file exists $::env(SLACK)]} {
  give_up "the pin slack table SLACK is missing"
}
set slack_in [open $::env(SLACK)]
set slack_table [dict create]
while {[gets $slack_in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] pin setup hold
  dict set slack_table $pin $setup
}
close $slack_in
foreach edit $edits {
  if {[lindex $edit 0] ne "move"} {
    continue
  }
  set iterm [lindex $edit 1]
  set pin [pin_name $iterm]
  if {![dict exists $slack_table $pin]} {
    give_up "pin $pin has no slack in $::env(SLACK)"
  }
  if {[string match "*_select" [lindex $edit 2]] && [dict get $slack_table $pin] < 160.0} {
    give_up "select pin $pin has [dict get $slack_table $pin] ps of setup slack, under 160"
  }
}

# Record the layers of each net that the change touches
set touched [dict create]
foreach edit $edits {
  if {[lindex $edit 0] eq "move"} {
    lassign $edit - iterm net_name
    dict set touched [[$iterm getNet] getName] 1
    dict set touched $net_name 1
  } else {
    lassign $edit - name inst inputs
    foreach {pin net_name} $inputs {
      dict set touched [[[$inst findITerm $pin] getNet] getName] 1
      dict set touched $net_name 1
    }
    dict set touched $name 1
  }
}
set nets_out [open $out_dir/nets.tsv w]
puts $nets_out "# net\trelease 1.5 layers"
dict for {name -} $touched {
  set net [$block findNet $name]
  set layers [expr {$net eq "NULL" ? "new" : [join [net_layers $net] ,]}]
  puts $nets_out "$name\t$layers"
  if {$net ne "NULL" && [llength [upper_layers [net_layers $net]]]} {
    give_up "net $name has shapes on [upper_layers [net_layers $net]] and would lose its wiring"
  }
}
close $nets_out
puts "peek: [dict size $touched] nets change, none with shapes on V5 or above"

# Free the spare clusters' tie nets for the edits
# They are dont_touch, as their spares are; the flag is set again after.
set held_nets {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# Wire the spare gates in
# A spare's inputs leave its cluster's tie nets; those left tied keep them.
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
set spares_out [open $out_dir/spares.tsv w]
puts $spares_out "# gate\tspare\tcell\tx\ty"
foreach edit $edits {
  if {[lindex $edit 0] ne "gate"} {
    continue
  }
  lassign $edit - name inst inputs
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [net_named $net_name]
  }
  [$inst findITerm Y] connect [net_named $name]

  # Check that the inputs left on ties hold the gate open
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $inputs [[$iterm getMTerm] getName]] == 0
        && ![string match "spare_*_high" [[$iterm getNet] getName]]} {
      give_up "$name: [pin_name $iterm] stays on [[$iterm getNet] getName], not on a tie-high net"
    }
  }
  lassign [$inst getLocation] x y
  puts $spares_out "$name\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}
close $spares_out

# Move the loads onto the new nets
foreach edit $edits {
  if {[lindex $edit 0] eq "move"} {
    lassign $edit - iterm net_name
    $iterm disconnect
    $iterm connect [net_named $net_name]
  }
}

# Hold the tie nets again
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Drop the touched nets' wiring, which the router lays again on M2 to M5
set routed_out [open $out_dir/rerouted.txt w]
dict for {name -} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $routed_out $name
}
close $routed_out

# Write the patched database, its DEF and its dont_touch list
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
source [file join [file dirname [info script]] .. .. flow write_dont_touch.tcl]
write_dont_touch $out_dir/patched.dont_touch
puts "peek: patched database written to $out_dir"
