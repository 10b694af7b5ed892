# DEF of a saved database

read_db $::env(ODB)
write_def $::env(DEF)

# List the dont_touch cells and nets beside it
source [file join [file dirname [info script]] write_dont_touch.tcl]
write_dont_touch [file rootname $::env(DEF)].dont_touch
