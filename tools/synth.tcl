# Synthesis of phyllite_lru

# Arguments: output folder, file list, platform folder
lassign $argv out file_list platform
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
file mkdir $out

# Read the slow corner, LVT first, then RVT; the macros come last
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the seven-layer technology for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar flops without a scan twin, latches, scan flops and clock gates (both come
# later or from the RTL), and the platform's cells that crowd the router
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every RTL register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

# Read the design
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top phyllite_lru {*}$files

# Constrain in functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the instantiated clock gates even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesize
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/phyllite_lru.v
puts "synthesis: netlist in $out/phyllite_lru.v"
