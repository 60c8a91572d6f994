[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# The chip's top level takes release 3.0 in place of release 2.0 or 2.1, so its die,
# core, pins and pin order must be theirs. Release 2.0 held them to this record of
# release 1.2, and release 2.1 kept release 2.0's by its own frozen check.
[frozen]
start = "flow/pins_release_1_2.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.0 is laid out afresh at the die, core and pins of releases 2.0 and 2.1, which equal this record of release 1.2 and which the chip's top level already holds"

[[mode]]
name = "func_A"
sdc = ["constraints/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/func_B.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's models behave as the kit's until a plusarg selects a fault, for the
# memory test's fault cases (tests/sram_model compares them with the kit's).
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tb/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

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
from = ["u_cdc.bank_send", "u_cdc.status_send", "u_cdc.clear_send", "u_cdc.tap_read_hold", "u_cdc.tap_request_data", "u_cdc.tap_request_index", "u_cdc.tap_request_write", "u_cdc.start_send", "u_cdc.mask_send"]
reason = "the bank, status, clear, memory test start and tap words are held while their request is up and taken when the synchronized request arrives"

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
