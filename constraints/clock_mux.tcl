# pins of the clock mux cells, as the netlist names them
set core_root_pin [get_pins u_clock_mux.u_core_select.u_cell/Y]
set ahb_root_pin [get_pins u_clock_mux.u_ahb_select.u_cell/X]

# The layout picks each gate's input pins, so the enables are found from the latches.
set a_enable_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_hold_a.u_cell/Q]] -filter "direction == input"]
set b_enable_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_hold_b.u_cell/Q]] -filter "direction == input"]
