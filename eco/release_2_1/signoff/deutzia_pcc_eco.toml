include = ["signoff/deutzia_pcc.limits.toml", "signoff/decks_$decks.toml"]
design = "eco/design.json"
patience = 8

# -D decks=full runs the kit's extra DRC rules as well
[vars]
decks = "release"

[files]
synth = "build/eco/results/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# Release 2.1 is a metal-only change of release 2.0: the same cells in the same
# places, fill included, the power grid's top metals, the pins, their order, the
# outline and the clock tree stay as they were.
[frozen]
start = "build/flow/results/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 2.1 rewires release 2.0's spare cells in the metal and via layers alone, below the power grid's top metals"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch plan's net count (DEUTZIA-PCC specification, section Revisions)
[[goal]]
figure = "nets_rerouted"
max = 48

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through two-flop synchronizers on core_clk, clk_a, clk_b and hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "asserted asynchronously and released through a two-flop synchronizer on hclk"

# handshakes of the configuration, status and tap transfers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.bank_request", "u_cdc.status_request", "u_cdc.tap_send_request", "u_cdc.tap_acknowledge", "u_cdc.u_bank_request.data_out", "u_cdc.u_status_request.data_out"]
reason = "request and acknowledge of the four-phase transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bank_send", "u_cdc.status_send", "u_cdc.clear_send", "u_cdc.tap_read_hold", "u_cdc.tap_request_data", "u_cdc.tap_request_index", "u_cdc.tap_request_write"]
reason = "the bank, status, clear and tap words are held while their request is up and taken when the synchronized request arrives"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.select_a"]
gated_by = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "the clock select enters the two falling-edge flip-flops of each mux side, gated by the other side's enable so that one side stops before the other starts"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_ahb.u_running_a.first", "u_ahb.u_running_b.first"]
reason = "each side's running state is synchronized to hclk for BUSY"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_clock_mux.request_a", "u_clock_mux.request_b"]
reason = "cross-coupled enables of the glitch-free mux: each side's enable blocks the other side's first flip-flop, and that side's second flip-flop resolves it; the clock switch test checks that the enables never overlap"

[[crossing]]
scheme = "other"
from = ["u_clock_mux.late_second_b"]
to = ["u_clock_mux.enable_a"]
reason = "a core reset taken on clk_b clears the A side's enable asynchronously, for a clk_a that is stopped low; it falls a clk_b cycle or more after a running clk_a has cleared the enable, and rises while the A side's first flip-flop is still clear, so the enable holds 0 across it; the clock switch test runs core resets with clk_a stopped and running"
