# List of dont_touch cells and nets
# DEF carries no dont_touch, so the checks that read DEF read this list.

proc write_dont_touch {path} {
  set out [open $path w]
  puts $out "# kind name"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $out "cell [$inst getName]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      puts $out "net [$net getName]"
    }
  }
  close $out
}
