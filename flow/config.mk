export DESIGN_NAME = deutzia_pcc
export DESIGN_NICKNAME = deutzia_pcc
export PLATFORM = ihp-sg13g2

export FLOW_DIR = $(PROJECT_ROOT)/flow
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# synthesis
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 3340 2700
export CORE_AREA = 20 20 3320 2680
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
# The pins keep the places of release 1.2 (flow/pins.tcl).
export PIN_RECORD = $(FLOW_DIR)/pins_release_1_2.def
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Timing-driven placement stays off, as the scan flow on this kit needs. The macro
# capture flops are put at their pins by script instead.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pin_edge_release.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/control_trees.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Port budgets move with the tree, so the constraints are read again once it is
# built and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
# The library's fanout limit of 8 holds on clock nets too. The trunk hook adds the
# nets that the trees start from. Trees are built of buffers alone, because a clock
# gate can only drive a small load and inverting trees start with large inverters.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $(PNR_CTS_ARGS)
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Decap cells break the kit's Metal1 rules beside some cells, so fill uses filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
