# the mux's clock pins are driven as the interface specification's port model
# Other ports stay ideal, as the testbench drives them.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_a clk_b}]
set_load 0.020 [get_ports core_clk_out]

# functional mode
set_case_analysis 0 [get_ports scan_mode]
