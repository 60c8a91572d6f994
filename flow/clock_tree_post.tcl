set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

# The SRAMs need up to 0.83 ns of hold at the slow corner, far more than any flop,
# so an error in the estimated wires shows there first. Their clock pins get a larger
# hold uncertainty, in the flow alone.
set_clock_uncertainty -hold 0.15 [get_pins {*u_macro*/A_CLK *u_macro*/B_CLK}]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_mux_balance.tcl

repair_timing_helper
detailed_placement
