# run by the timer of the layout flow with -exit, with NETLIST, CORNER (slow, typ or fast),
# SDF_OUT and optionally SPEF and SDC in the environment
foreach name {NETLIST CORNER SDF_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_sdf: $name is not set"
    exit 1
  }
}

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $::env(CORNER)]} {
  puts stderr "write_sdf: unknown corner $::env(CORNER)"
  exit 1
}
set cell_corner [dict get $cell_corners $::env(CORNER)]
set macro_corner [dict get $macro_corners $::env(CORNER)]

# libraries of the corner
set platform_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_libraries/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  set libraries [expr {[string match *_1P_* $macro] ? $platform_libraries : $kit_libraries}]
  read_liberty $libraries/${macro}_$macro_corner.lib
}

read_verilog $::env(NETLIST)
link_design deutzia_pcc

# parasitics from the routed design where they exist
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "write_sdf: no SPEF, so the delays hold no wire load"
}

# the simulator matches escaped netlist names with a dot divider
write_sdf -divider . -digits 4 $::env(SDF_OUT)
