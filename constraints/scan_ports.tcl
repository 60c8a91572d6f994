# scan ports in function
# The chains still join these ports to registers, so each gets a small budget on its
# chain's clock in place of an exception.
set core_reference [at_mean_arrival $core_clock]
set_input_delay {*}$core_reference -max 2.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 2.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set ahb_reference [at_mean_arrival hclk]
set_input_delay {*}$ahb_reference -max 2.0 $ahb_scan_inputs
set_input_delay {*}$ahb_reference -min 0.0 $ahb_scan_inputs
set_output_delay {*}$ahb_reference -max 2.0 $ahb_scan_outputs
set_output_delay {*}$ahb_reference -min 0.0 $ahb_scan_outputs
