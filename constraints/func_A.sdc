set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
source constraints/clock_mux.tcl

# clk_a
create_clock -name clk_a -period 11.764 [get_ports clk_a]
set_clock_uncertainty -setup 0.35 [get_clocks clk_a]
set_clock_uncertainty -hold 0.05 [get_clocks clk_a]

# clk_b
create_clock -name clk_b -period 26.041 [get_ports clk_b]
set_clock_uncertainty -setup 0.6 [get_clocks clk_b]
set_clock_uncertainty -hold 0.05 [get_clocks clk_b]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# clock mux selects clk_a
# The enable latches follow the AHB select at run time, so they are held here to
# give the one clock that this mode runs on.
set_case_analysis 1 $a_enable_pin
set_case_analysis 0 $b_enable_pin

# test inputs held off
# The flow reads this file with the test inputs free so that shift paths get hold repair.
if {![info exists ::test_inputs_free] || !$::test_inputs_free} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# core_clk
# Created on the mux root only once the tree is built, because the tree builder stops
# at a generated clock on a mux pin. Until then the registers see clk_a itself.
if {$clock_tree_ready} {
  create_generated_clock -name core_clk -source [get_ports clk_a] -master_clock clk_a -divide_by 1 $core_root_pin
  set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
  set core_clock core_clk
  set clock_groups {{clk_a core_clk} {clk_b} {hclk}}
} else {
  set core_clock clk_a
  set clock_groups {{clk_a} {clk_b} {hclk}}
}

# forwarded core clock
create_generated_clock -name core_clk_out -source $core_root_pin -master_clock $core_clock -divide_by 1 [get_ports core_clk_out]

source constraints/ports.tcl
source /opt/signoff/sdc.tcl

# sample ports, west
set core_reference [at_mean_arrival $core_clock]
set_input_delay {*}$core_reference -max 4.7 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs
set_output_delay {*}$core_reference -max 5.3 $sample_outputs
set_output_delay {*}$core_reference -min 0.0 $sample_outputs

# symbol ports, north
set_input_delay {*}$core_reference -max 6.5 $symbol_inputs
set_input_delay {*}$core_reference -min 0.0 $symbol_inputs

source constraints/ahb.tcl
source constraints/scan_ports.tcl

set reset_bound 5.0
source constraints/crossings.tcl
