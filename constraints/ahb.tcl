# ahb interface, the same in both functional modes
set ahb_reference [at_mean_arrival hclk]
set_input_delay {*}$ahb_reference -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0.0 $ahb_outputs
