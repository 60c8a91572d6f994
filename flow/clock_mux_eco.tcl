# Clock mux balance on the extracted layout
# The balance after the tree works on estimated wires, which left up to 1 ps more
# difference at the slow corner once routed. The routed block is extracted, the
# stages are balanced again on those wires, and the nets of every changed cell are
# routed again.
global mux_wires settled limit mux_search_wide
set results $::env(RESULTS)
set settled 1.5e-12
set limit 2.0e-12
set mux_search_wide 0
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count $::env(NUM_CORES)

# libraries and constraints of the flow
define_corners slow typ fast
foreach corner {slow typ fast} cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} macros {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$macros.lib
  }
}
read_db $results/5_route.odb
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
  write_spef $::results/5_4_clock_mux.spef
  read_spef $::results/5_4_clock_mux.spef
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

# rounds of balance and routing
# Routing a changed net again moves its wires, which moved the difference by up to
# 0.7 ps, so each round starts from a new extraction. A round that ends worse than
# an earlier one goes back to the earlier choice. The balance script runs at this
# level, so the names here differ from its own.
global platform results mux_measure_only mux_measured
define_process_corner -ext_model_index 0 X
remove_fillers
set mux_wires extracted
set best_round ""
for {set round 1} {$round <= 4} {incr round} {
  extract
  set measured [measure]
  puts [format "clock mux balance: round %d, worst difference %.2f ps on extracted wires" $round [expr {$measured * 1e12}]]
  if {$best_round eq "" || $measured < [lindex $best_round 0]} {
    set best_round [list $measured [mux_current]]
  }
  if {$measured <= $settled || $round == 4} {
    break
  }
  set before [group_state]
  global_route -start_incremental
  source $::env(FLOW_DIR)/clock_mux_balance.tcl
  if {[route_changes $before] == 0} {
    if {$mux_search_wide || $measured <= $limit} {
      break
    }
    set mux_search_wide 1
  }
}
if {$measured > [lindex $best_round 0]} {
  set before [group_state]
  global_route -start_incremental
  dict for {stage choice} [lindex $best_round 1] {
    mux_apply $stage $choice
  }
  route_changes $before
  extract
  puts [format "clock mux balance: back to the best round, worst difference %.2f ps" [expr {[measure] * 1e12}]]
}

# the rest of the lead buffer's slot is given back to the fillers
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
