# port groups
set sample_inputs [get_ports {rx_i[*] rx_q[*] rx_valid}]
set sample_outputs [get_ports {cancel_i[*] cancel_q[*] cancel_valid}]
set symbol_inputs [get_ports {tx_symbol[*] tx_sof tx_modcod[*] tx_valid}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set reset_inputs [get_ports {core_rst_n hresetn}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_inputs [get_ports {scan_in[7]}]
set ahb_scan_outputs [get_ports {scan_out[7]}]

# drivers and loads
# The timing views are written with undriven clock ports, because a timing model
# counts a clock port's driving cell into every arc.
if {[info exists ::undriven_clock_ports] && $::undriven_clock_ports} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
