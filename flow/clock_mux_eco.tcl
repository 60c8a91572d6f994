# Clock mux balance on the extracted layout
# The balance after the tree works on estimated wires, which left up to 1 ps more
# difference at the slow corner once routed. The routed block is extracted, the
# stages are balanced again on those wires, and the nets of every changed cell are
# routed again.
# Each round runs in a session of its own (MUX_STEP=round, from MUX_IN to MUX_OUT),
# because a measurement in the session after input pins were swapped read up to
# 20 ps where a fresh extraction read 3 ps (run records r07 and r25). The caller
# keeps the database with the best measurement and ends with MUX_STEP=finish.
global mux_wires settled limit mux_search_wide
set results $::env(RESULTS)
set settled 1.5e-12
set limit 2.0e-12
set mux_search_wide [expr {[info exists ::env(MUX_SEARCH_WIDE)] && $::env(MUX_SEARCH_WIDE)}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# libraries and constraints of the flow
define_corners slow typ fast
foreach corner {slow typ fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} macros {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$macros.lib
  }
}
read_db $::env(MUX_IN)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/global_route.tcl
source $::env(PROJECT_ROOT)/tools/parasitics.tcl

# cells of the mux and their connections
proc group_state {} {
  set state {}
  foreach name {u_clock_mux.u_gate_a.u_cell u_clock_mux.u_gate_b.u_cell u_clock_mux.u_join.u_cell
                u_clock_mux.u_core_function.u_cell u_clock_mux.u_core_select.u_cell
                clock_trunk_lead clk_a_side clk_b_side} {
    set inst [[ord::get_db_block] findInst $name]
    set pins [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [[$iterm getNet] getName] }]
    dict set state $name [list [[$inst getMaster] getName] [lsort $pins]]
  }
  return $state
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef [file rootname $::env(MUX_IN)].spef
  write_spef $spef
  read_spef $spef
}

proc measure {} {
  set ::mux_measure_only 1
  source $::env(FLOW_DIR)/clock_mux_balance.tcl
  set ::mux_measure_only 0
  mux_score $::mux_measured
}

# the nets of every changed cell are routed again
proc route_changes { before } {
  set block [ord::get_db_block]
  set touched {}
  dict for {name state} [group_state] {
    if {$state ne [dict get $before $name]} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
          lappend touched $net
        }
      }
    }
  }
  puts "clock mux balance: [llength $touched] nets routed again"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  return [llength $touched]
}

# one round: the database as read, then a new choice routed in
global platform results mux_measure_only mux_measured
define_process_corner -ext_model_index 0 X
remove_fillers
set mux_wires extracted
if {$::env(MUX_STEP) eq "round"} {
  extract
  set measured [measure]
  puts [format "clock mux balance: measured %.2f ps on extracted wires" [expr {$measured * 1e12}]]
  if {$measured <= $settled || ([info exists ::env(MUX_LAST)] && $::env(MUX_LAST))} {
    exit
  }
  set before [group_state]
  global_route -start_incremental
  source $::env(FLOW_DIR)/clock_mux_balance.tcl
  if {[route_changes $before] > 0} {
    write_db $::env(MUX_OUT)
  }
  exit
}

# the rest of the lead buffer's slot is given back to the fillers
set mux_measure_only 1
source $::env(FLOW_DIR)/clock_mux_balance.tcl
set mux_measure_only 0
mux_lead_room
set lead_box [[[ord::get_db_block] findInst clock_trunk_lead] getBBox]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[[$blockage getBBox] xMin] == [$lead_box xMax] && [[$blockage getBBox] yMin] == [$lead_box yMin]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/5_route.odb
