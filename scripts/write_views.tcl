# hand-off views of the routed block, one corner or one mode in each session,
# so that no other corner's delays reach a timing model
set corner $::env(CORNER)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner macro_corner

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1

# constraints of one mode, written flat
if {[info exists ::env(VIEW_MODE)]} {
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc $views/deutzia_pcc.$::env(VIEW_MODE).sdc
  exit
}

# parasitics from the kit's extraction rules, nominal wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/deutzia_pcc.$corner.spef

# timing model of mode A
read_sdc constraints/func_A.sdc
write_timing_model -library_name deutzia_pcc_$corner $views/deutzia_pcc.$corner.lib

# abstract and netlist once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/deutzia_pcc.lef
  write_verilog $views/deutzia_pcc.v
}
