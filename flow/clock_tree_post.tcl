set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
