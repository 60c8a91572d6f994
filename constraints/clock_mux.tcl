# pins of the clock mux cells, as the netlist names them
set core_root_pin [get_pins u_clock_mux.u_core_select.u_cell/Y]
set ahb_root_pin [get_pins u_clock_mux.u_ahb_select.u_cell/X]
set a_enable_pin [get_pins u_clock_mux.u_gate_a.u_cell/A]
set b_enable_pin [get_pins u_clock_mux.u_gate_b.u_cell/A]
