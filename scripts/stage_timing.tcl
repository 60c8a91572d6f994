# run as: openroad -exit scripts/stage_timing.tcl in the router, with RESULTS, STAGE,
# MODE and CORNER set; the stage's own database keeps its global routes
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set stage $::env(STAGE)
set corner $::env(CORNER)

# views of one corner
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(RESULTS)/$stage.odb

# the mode with the tree's clocks
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc constraints/$::env(MODE).sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# wire values as the flow takes them
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}

# wires as far as the stage has them
if {[string match {[56]_*} $stage] && $stage ne "5_1_grt"} {
  # the timer only takes extracted wires from a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [file dirname $::env(RESULTS)] $stage.[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "stage timing: $stage, $::env(MODE), $corner corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slack of each capturing clock, since the latch of the clock mux borrows to zero
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    puts [format "  %s %-10s %8.3f  %s" $delay [expr {$clock eq "" ? "none" : [get_full_name $clock]}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# worst setup and hold paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3
