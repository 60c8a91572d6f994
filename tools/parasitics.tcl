# The router's estimates follow the platform's wire values unless they are given the
# extraction rules. With them, estimates before routing foretell the extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
