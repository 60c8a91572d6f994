# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 90.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
# The macros' supply pins run upright on Metal4, VDD! only near the pin edge and
# VDDARRAY! over the array, so horizontal Metal5 stripes every 40 um cross both and
# go up to the TopMetal1 straps. The grids of neighbouring banks, 5 um apart, must
# not overlap: where they did, a strap over the seam lost its vias to one of them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo {2.0 10.0 2.0 10.0}
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -spacing 4.0 -pitch 40.0 -offset 12.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
