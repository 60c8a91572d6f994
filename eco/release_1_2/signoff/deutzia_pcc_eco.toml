include = ["signoff/deutzia_pcc.limits.toml", "signoff/decks_$decks.toml"]
design = "eco/design.json"

# -D decks=full runs the kit's extra DRC rules as well
[vars]
decks = "release"
patience = 8

[files]
synth = "build/eco/results/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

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


# The ECO starts from the routed release database. Pins, their order, the outline,
# the place of every start cell and the clock tree stay as they were.
[frozen]
start = "build/flow/results/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the saturation status on the release 1.1 layout"
except = [
  # new clock sinks: the flip-flops that the change adds (scan flip-flops, each on a
  # nearby leaf of its own tree)
  "u_ahb.irq_enable[2]$_DFFE_PP0P_",
  "u_cdc.clear_pending[2]$_DFF_PN0_",
  "u_cdc.clear_send[2]$_DFFE_PP0P_",
  "u_cdc.saturated$_DFFE_PN0P_",
  "u_cdc.saturated_sticky$_DFF_PP0_",
  "u_cdc.saturation_count[0]$_DFFE_PP0P_",
  "u_cdc.saturation_count[10]$_DFFE_PP0P_",
  "u_cdc.saturation_count[11]$_DFFE_PP0P_",
  "u_cdc.saturation_count[12]$_DFFE_PP0P_",
  "u_cdc.saturation_count[13]$_DFFE_PP0P_",
  "u_cdc.saturation_count[14]$_DFFE_PP0P_",
  "u_cdc.saturation_count[15]$_DFFE_PP0P_",
  "u_cdc.saturation_count[1]$_DFFE_PP0P_",
  "u_cdc.saturation_count[2]$_DFFE_PP0P_",
  "u_cdc.saturation_count[3]$_DFFE_PP0P_",
  "u_cdc.saturation_count[4]$_DFFE_PP0P_",
  "u_cdc.saturation_count[5]$_DFFE_PP0P_",
  "u_cdc.saturation_count[6]$_DFFE_PP0P_",
  "u_cdc.saturation_count[7]$_DFFE_PP0P_",
  "u_cdc.saturation_count[8]$_DFFE_PP0P_",
  "u_cdc.saturation_count[9]$_DFFE_PP0P_",
  "u_cdc.saturations[0]$_DFFE_PN0P_",
  "u_cdc.saturations[10]$_DFFE_PN0P_",
  "u_cdc.saturations[11]$_DFFE_PN0P_",
  "u_cdc.saturations[12]$_DFFE_PN0P_",
  "u_cdc.saturations[13]$_DFFE_PN0P_",
  "u_cdc.saturations[14]$_DFFE_PN0P_",
  "u_cdc.saturations[15]$_DFFE_PN0P_",
  "u_cdc.saturations[1]$_DFFE_PN0P_",
  "u_cdc.saturations[2]$_DFFE_PN0P_",
  "u_cdc.saturations[3]$_DFFE_PN0P_",
  "u_cdc.saturations[4]$_DFFE_PN0P_",
  "u_cdc.saturations[5]$_DFFE_PN0P_",
  "u_cdc.saturations[6]$_DFFE_PN0P_",
  "u_cdc.saturations[7]$_DFFE_PN0P_",
  "u_cdc.saturations[8]$_DFFE_PN0P_",
  "u_cdc.saturations[9]$_DFFE_PN0P_",
  "u_cdc.status_send[20]$_DFFE_PP0P_",
  "u_cdc.status_send[21]$_DFFE_PP0P_",
  "u_cdc.status_send[22]$_DFFE_PP0P_",
  "u_cdc.status_send[23]$_DFFE_PP0P_",
  "u_cdc.status_send[24]$_DFFE_PP0P_",
  "u_cdc.status_send[25]$_DFFE_PP0P_",
  "u_cdc.status_send[26]$_DFFE_PP0P_",
  "u_cdc.status_send[27]$_DFFE_PP0P_",
  "u_cdc.status_send[28]$_DFFE_PP0P_",
  "u_cdc.status_send[29]$_DFFE_PP0P_",
  "u_cdc.status_send[30]$_DFFE_PP0P_",
  "u_cdc.status_send[31]$_DFFE_PP0P_",
  "u_cdc.status_send[32]$_DFFE_PP0P_",
  "u_cdc.status_send[33]$_DFFE_PP0P_",
  "u_cdc.status_send[34]$_DFFE_PP0P_",
  "u_cdc.status_send[35]$_DFFE_PP0P_",
  "u_cdc.status_send[36]$_DFFE_PP0P_",
  # leaf buffers added beside full leaves, on the same parent, where no leaf in reach
  # had room under the fanout limit of 8
  "eco_leaf_*",
  # gates of the release's cones that the change replaces, found free of loads once
  # the changed endpoints were fed from the new cones
  "_29579_",
  "_29584_",
  "_29585_",
  "_29586_",
  "_29587_",
  "_29590_",
  "_29591_",
  "_29595_",
  "_29601_",
  "_29602_",
  "_29603_",
  "_29604_",
  "_29605_",
  "_29621_",
  "_29624_",
  "_29627_",
  "_29628_",
  "_29630_",
  "_29631_",
  "_29632_",
  "_29633_",
  "_29634_",
  "_29639_",
  "_29640_",
  "_29641_",
  "_29643_",
  "_29644_",
  "_29645_",
  "_29650_",
  "_29654_",
  "_29655_",
  "_29656_",
  "_29658_",
  "_29662_",
  "_29663_",
  "_29664_",
  "_29665_",
  "_29667_",
  "_29668_",
  "_29669_",
  "_29671_",
  "_29672_",
  "_29673_",
  "_29674_",
  "_29675_",
  "_29676_",
  "_29677_",
  "_29678_",
  "_29679_",
  "_29680_",
  "_29682_",
  "_29684_",
  "_29685_",
  "_29686_",
  "_29687_",
  "_29688_",
  "_29689_",
  "_29690_",
  "_29692_",
  "_29694_",
  "_29695_",
  "_29696_",
  "_29699_",
  "_29700_",
  "_29701_",
  "_29702_",
  "_29704_",
  "_29706_",
  "_29707_",
  "_29708_",
  "_29709_",
  "_29710_",
  "_29711_",
  "_29712_",
  "_29713_",
  "_29714_",
  "_29715_",
  "_29716_",
  "_29717_",
  "_29718_",
  "_29719_",
  "_29720_",
  "_30159_",
  "_31940_",
  "_31942_",
  "_31946_",
  "_58089_",
  "_58100_",
  "_58101_",
  "_58166_",
  "_58361_",
  "_58363_",
  "fanout8157",
  "rebuffer2271",
]

# The ECO's own targets. Bounds come from the logic patch before the layout step:
# 306 gates and 54 registers to add, 250 gates in the release's cones of the
# changed endpoints, and 600 nets named by the patch.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch's 360 cells and a quarter more for fanout buffers, ties and new leaves
[[goal]]
figure = "cells_added"
max = 450

# no more than the release's cones of the changed endpoints
[[goal]]
figure = "cells_removed"
max = 250

# the patch's nets, and as many again for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 1200
