include = "signoff/deutzia_pcc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after global placement"

# ports that the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_A", "func_B"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*", "rx_*", "cancel_*", "tx_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_a", "clk_b", "hclk", "scan_clk", "core_rst_n", "hresetn", "scan_mode", "scan_en", "core_clk_out"]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "latch"
names = ["u_clock_mux.u_hold_a.u_cell", "u_clock_mux.u_hold_b.u_cell"]
reason = "each enable of the clock mux is held by a latch open while its clock is low, so a core reset cannot cut a clock pulse short"
