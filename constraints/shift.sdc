set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
source constraints/clock_mux.tcl

# scan_clk
# Both scan muxes pass it onto the core and ahb trees. hclk is not defined.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# clk_a and clk_b
# They still clock the flops of the glitch-free mux, whose output the scan mux shuts
# out, so they run at the scan clock's rate.
create_clock -name clk_a -period 40.0 [get_ports clk_a]
set_clock_uncertainty -setup 1.0 [get_clocks clk_a]
set_clock_uncertainty -hold 0.05 [get_clocks clk_a]
create_clock -name clk_b -period 40.0 [get_ports clk_b]
set_clock_uncertainty -setup 1.0 [get_clocks clk_b]
set_clock_uncertainty -hold 0.05 [get_clocks clk_b]

# scan muxes select scan_clk, chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# forwarded core clock
create_generated_clock -name core_clk_out -source $core_root_pin -master_clock scan_clk -divide_by 1 [get_ports core_clk_out]

source constraints/ports.tcl
source /opt/signoff/sdc.tcl

# scan ports
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# functional ports during shift
# The registers behind them are clocked by scan_clk here, so the ports keep a budget
# against it in place of an exception.
set functional_inputs [concat $sample_inputs $symbol_inputs $ahb_inputs]
set functional_outputs [concat $sample_outputs $ahb_outputs]
set_input_delay {*}$scan_reference -max 8.0 $functional_inputs
set_input_delay {*}$scan_reference -min 0.0 $functional_inputs
set_output_delay {*}$scan_reference -max 8.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0 $functional_outputs

# The synchronizers are bypassed in scan mode, so the resets reach every register
# directly and get a longer bound.
set clock_groups {{scan_clk} {clk_a} {clk_b}}
set reset_bound 20.0
source constraints/crossings.tcl
