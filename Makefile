export PROJECT_ROOT := $(CURDIR)
include tools/tools.mk

TOP = deutzia_pcc
LANES ?= 2
THREADS = 8
BUILD = $(PROJECT_ROOT)/build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

# sources, with a copy of the package for a lane count other than its own
PACKAGE = rtl/pcc_pkg.sv
RTL = $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
ifeq ($(LANES),2)
VARIANT = base
SYNTH_DIR = $(BUILD)/synth
SYNTH_PACKAGE = $(PACKAGE)
else
VARIANT = lanes$(LANES)
SYNTH_DIR = $(BUILD)/synth_lanes$(LANES)
SYNTH_PACKAGE = $(SYNTH_DIR)/pcc_pkg.sv
endif
NETLIST = $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS = $(filter-out constraints/func_B.sdc constraints/shift.sdc,$(wildcard constraints/*.sdc constraints/*.tcl))

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage waits on a stamp that holds the checksums of its inputs, and the
# stamp is rewritten only when they differ.
STAMPS = $(BUILD)/stamps/$(VARIANT)
.PHONY: FORCE
FORCE:
.DELETE_ON_ERROR:
# The own checks of make signoff run side by side and each reads the stamps, so every
# make writes its own temporary file (named by its shell's process number).
define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: all synth floorplan place cts grt route final equivalence early check-floorplan timing clean
all: place

# synthesis
export SYNTH_OUT_DIR = $(SYNTH_DIR)
export SYNTH_THREADS = $(THREADS)
export SYNTH_TOP = $(TOP)
# the run reads a copy of the sources, which the equivalence check reads again
SOURCE_COPY = $(SYNTH_DIR)/sources
export SYNTH_SOURCES = $(addprefix $(SOURCE_COPY)/,$(notdir $(SYNTH_PACKAGE) $(RTL)))
export SYNTH_SDC = constraints/flow.sdc
export SYNTH_SDC_DIR = /opt/signoff
export SYNTH_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export SYNTH_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SYNTH_CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SYNTH_MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
# scan flops come in after the floorplan; latches, three-state and hold cells stay out
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

synth: $(NETLIST)

$(SYNTH_DIR)/pcc_pkg.sv: $(PACKAGE)
	mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(LANES);/' $< > $@

$(eval $(call stamp,synth,$(SYNTH_PACKAGE) $(RTL) $(CONSTRAINTS) tools/synth.tcl))
$(NETLIST): $(STAMPS)/synth.md5
	rm -rf $(SOURCE_COPY)
	mkdir -p $(SOURCE_COPY)
	cp $(SYNTH_PACKAGE) $(RTL) $(SOURCE_COPY)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log || true

# layout stages on the stock flow, each restarted when its own scripts change
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) OPENROAD_EXE=$(PNR_EXE) NETLIST=$(NETLIST)
RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/$(VARIANT)
FLOW_SETTINGS = flow/config.mk

$(eval $(call stamp,netlist,$(NETLIST) $(CONSTRAINTS) $(FLOW_SETTINGS)))
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.md5
	mkdir -p $(@D)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl flow/pins_release_1_2.def flow/scan_swap.tcl flow/clock_mux_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/make_tracks.tcl))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(ORFS) do-floorplan

$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spare_cells.tcl flow/pin_edge_registers.tcl flow/pin_edge_release.tcl flow/pins.tcl flow/pins_release_1_2.def flow/control_trees.tcl))
$(RESULTS)/3_place.odb: $(STAMPS)/place.md5
	$(ORFS) do-place

$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_mux_balance.tcl flow/clock_tree_post.tcl))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.md5
	$(ORFS) do-cts

$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb flow/global_route.tcl))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.md5
	$(ORFS) do-5_1_grt

# The clock mux is balanced again on the extracted routing, and its changed nets
# are routed again, before the final stage. Each round is a session of its own, and
# the database with the smallest difference on a fresh extraction is kept.
FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
MUX_LOGS = $(BUILD)/logs/ihp-sg13g2/$(TOP)/$(VARIANT)
MUX_ECO = RESULTS=$(RESULTS) FLOW_DIR=$(PROJECT_ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) FILL_CELLS="$(FILL_CELLS)"
MUX_SETTLED_PS = 1.5
MUX_LIMIT_PS = 2.0
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/clock_mux_eco.tcl flow/clock_mux_balance.tcl))
$(RESULTS)/5_route.odb: $(STAMPS)/route.md5
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(RESULTS)/5_4_mux_*
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_mux_0.odb
	@best=0; best_value=; wide=0; \
	for round in 1 2 3 4 5; do \
	  log=$(MUX_LOGS)/5_4_clock_mux_$$round.log; \
	  $(MUX_ECO) MUX_STEP=round MUX_IN=$(RESULTS)/5_4_mux_$$((round - 1)).odb MUX_OUT=$(RESULTS)/5_4_mux_$$round.odb \
	    MUX_SEARCH_WIDE=$$wide MUX_LAST=$$((round == 5)) $(PNR_EXE) -exit -no_splash flow/clock_mux_eco.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep 'clock mux balance' $$log; \
	  value=$$(sed -n 's/^clock mux balance: measured \([0-9.]*\) ps.*/\1/p' $$log); \
	  test -n "$$value" || { echo "clock mux balance: round $$round gave no measurement"; exit 1; }; \
	  if [ -z "$$best_value" ] || awk -v a=$$value -v b=$$best_value 'BEGIN { exit !(a < b) }'; then \
	    best=$$((round - 1)); best_value=$$value; \
	  fi; \
	  awk -v a=$$value 'BEGIN { exit !(a <= $(MUX_SETTLED_PS)) }' && break; \
	  if [ ! -f $(RESULTS)/5_4_mux_$$round.odb ]; then \
	    if [ $$wide = 1 ] || awk -v a=$$value 'BEGIN { exit !(a <= $(MUX_LIMIT_PS)) }'; then break; fi; \
	    wide=1; cp $(RESULTS)/5_4_mux_$$((round - 1)).odb $(RESULTS)/5_4_mux_$$round.odb; \
	  fi; \
	done; \
	echo "clock mux balance: keeps round $$best, $$best_value ps on extracted wires"; \
	$(MUX_ECO) MUX_STEP=finish MUX_IN=$(RESULTS)/5_4_mux_$$best.odb $(PNR_EXE) -exit -no_splash flow/clock_mux_eco.tcl \
	  > $(MUX_LOGS)/5_4_clock_mux_finish.log 2>&1 || { tail -20 $(MUX_LOGS)/5_4_clock_mux_finish.log; exit 1; }
	rm -f $(RESULTS)/5_4_mux_*.odb

# The stock final stage deletes every routing obstruction before it writes the DEF,
# so the DEF is written again from the final database to keep the Metal2 keep-outs
# over the spare outputs. The GDS merge leaves obstructions out.
$(eval $(call stamp,final,$(RESULTS)/5_route.odb flow/final_def.tcl))
$(RESULTS)/6_final.odb: $(STAMPS)/final.md5
	$(ORFS) do-final
	RESULTS=$(RESULTS) $(PNR_EXE) -exit -no_splash flow/final_def.tcl > $(BUILD)/logs/ihp-sg13g2/$(TOP)/$(VARIANT)/6_2_final_def.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/ihp-sg13g2/$(TOP)/$(VARIANT)/6_2_final_def.log; exit 1)
	$(ORFS) do-gds

# the files that sign-off reads
SIGNOFF_RESULTS = $(BUILD)/results
$(eval $(call stamp,signoff_files,$(RESULTS)/6_final.odb))
$(SIGNOFF_RESULTS)/final.def: $(STAMPS)/signoff_files.md5
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(SIGNOFF_RESULTS)/final.v
	cp $(RESULTS)/6_final.gds $(SIGNOFF_RESULTS)/final.gds
	cp $(NETLIST) $(SIGNOFF_RESULTS)/synth.v

# the die, rows, pins and macros of a released layout, for the frozen check of the next
.PHONY: pin-record
pin-record:
	test -n "$(RECORD_DEF)" && test -n "$(RECORD_SOURCE)"
	scripts/pin_record.py $(RECORD_DEF) --source "$(RECORD_SOURCE)" > flow/pins_release_1_2.def

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(SIGNOFF_RESULTS)/final.def

# checks on the placed design
PLACED_DEF = $(BUILD)/$(TOP).$(VARIANT).placed.def
PLACED_NETLIST = $(BUILD)/$(TOP).$(VARIANT).placed.v
export PLACED_DEF RESULTS

$(eval $(call stamp,placed_def,$(RESULTS)/3_place.odb))
$(PLACED_DEF) $(PLACED_NETLIST): $(STAMPS)/placed_def.md5
	STAGE=3_place STAGE_DEF=$(PLACED_DEF) $(PNR_EXE) -exit -no_splash flow/write_def.tcl

# the own checks read the routed layout and the project's sources
CHECK_RESULTS = $(SIGNOFF_RESULTS)
CHECK_RUN = $(RESULTS)
CHECK_VERIF = $(PROJECT_ROOT)/build/verif
CHECK_STAGES = $(BUILD)/stages/$(VARIANT)
CHECK_FLOORPLAN_DEF = $(PLACED_DEF)
CHECK_SCAN_LOG = $(BUILD)/logs/ihp-sg13g2/$(TOP)/$(VARIANT)/3_1_place_gp_skip_io.log
CHECK_RTL = $(CHECK_VERIF)/rtl.list

check-floorplan: $(CHECK_FLOORPLAN_DEF)
	PLACED_DEF=$(CHECK_FLOORPLAN_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

equivalence: $(PLACED_NETLIST)
	$(EQUIVALENCE_RUN) $(BUILD)/equivalence_$(VARIANT) $(PLACED_NETLIST)

# The synthesized netlist against the RTL of release 3.0 (commit 29d0132) at every
# output, with no access to ID or to the new registers at 0x038 to 0x047, which the
# wrapper of both sides moves onto an address that both releases refuse.
# The reference takes the two repairs that release 3.0 lacks, and they are its only
# changes: the DELAY clamp compares the whole 32-bit write value, and a host tap read
# is not held for a pending write-back (RELEASE_REPAIRS).
# release-equivalence-bad lets the reference refuse SATURATIONS at 0x034, next to
# the hidden range, and must fail.
RELEASE_RTL_COMMIT = 29d0132
RELEASE_RTL = $(BUILD)/release_rtl
RELEASE_REPAIRS = python3 tests/release_repairs/apply.py
RELEASE_WRAPPER = tests/release_equivalence/no_new_offsets.v
.PHONY: release-equivalence release-equivalence-bad
release-equivalence: $(NETLIST)
	rm -rf $(RELEASE_RTL)
	mkdir -p $(RELEASE_RTL)
	git archive $(RELEASE_RTL_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	$(RELEASE_REPAIRS) $(RELEASE_RTL)/rtl
	$(if $(BAD),sed -i 's/(index <= REGISTER_SATURATIONS)/(index < REGISTER_SATURATIONS)/' $(RELEASE_RTL)/rtl/pcc_ahb_slave.sv)
	$(if $(BAD),grep -q '(index < REGISTER_SATURATIONS)' $(RELEASE_RTL)/rtl/pcc_ahb_slave.sv)
	SYNTH_SOURCES="$(RELEASE_RTL)/rtl/pcc_pkg.sv $$(ls $(RELEASE_RTL)/rtl/*.sv | grep -v '/pcc_pkg.sv$$')" \
	  EQUIVALENCE_WRAPPER=$(RELEASE_WRAPPER) EQUIVALENCE_TOP=deutzia_pcc_no_new_offsets \
	  EQUIVALENCE_RESET="{core_rst_n: 0, hresetn: 0}" \
	  $(EQUIVALENCE_RUN) $(BUILD)/release_equivalence $(NETLIST) > $(BUILD)/release_equivalence.log 2>&1 \
	  || { tail -3 $(BUILD)/release_equivalence.log; exit 1; }
	grep -o '$(EQUIVALENCE_VERDICT)' $(BUILD)/release_equivalence/report.json

release-equivalence-bad: $(NETLIST)
	$(MAKE) --no-print-directory release-equivalence BAD=1 || true
	grep -q '$(EQUIVALENCE_DIFFERENT)' $(BUILD)/release_equivalence/report.json

# Units against their earlier RTL, register by register. The release comparison
# compares outputs only, so it passes a gate that opens more often than the old
# load condition wherever the group is read under its valid flag, and a test select
# that leaks into a register that is read only under a valid flag.
# The canceller, estimator and tracker, which gained clock gates in release 3.0,
# are held to release 2.1's RTL (commit 648f6a5); the queue and tap memory, which
# gain the memory test's selects, and the writer and canceller, which gain its
# stop, to release 3.0's with its two repairs, as in the release comparison. The
# memory test's inputs are tied inactive and its compare outputs left open
# (GATE_TIES_unit).
# Left out: the configuration crossing, whose link reset is the AND of two reset
# inputs, which the register-by-register check refuses, and the bus slave, whose
# index register grew by a bit for the new offsets, so that no one-to-one pairing
# with the old one exists; its write gate and enable are as in release 3.0, and the
# release comparison covers its outputs.
# gate-equivalence-bad ties the canceller's difference gate open, and lets the
# queue's write data register take the test pattern whenever bit 0 of the write data
# is set; both must fail.
GATE_EQUIVALENCE = $(BUILD)/gate_equivalence
GATE_RELEASE_COMMIT_2_1 = 648f6a5
GATE_RELEASE_COMMIT_3_0 = $(RELEASE_RTL_COMMIT)
GATE_UNITS = pcc_canceller:2_1 pcc_estimator:2_1 pcc_tracker:2_1 pcc_canceller:3_0 pcc_queue:3_0 pcc_tap_memory:3_0 pcc_writer:3_0
GATE_TIES_pcc_canceller = .test_started(1'b0)
GATE_TIES_pcc_writer = .test_started(1'b0)
GATE_TIES_pcc_queue = .test_select(1'b0), .test_bank('0), .test_read(1'b0), .test_write(1'b0), .test_address('0), \
  .test_pattern('0), .check_bank('0), .check_pattern('0), .compare_fail(), .compare_bit()
GATE_TIES_pcc_tap_memory = .test_select(1'b0), .test_lane('0), .test_read(1'b0), .test_write(1'b0), .test_address('0), \
  .test_pattern('0), .check_lane('0), .check_pattern('0), .compare_fail(), .compare_bit()
gate_release_rtl = $(GATE_EQUIVALENCE)/release_rtl_$(1)
gate_reference = $(call gate_release_rtl,$(1))/rtl/pcc_pkg.sv $$(ls $(call gate_release_rtl,$(1))/rtl/*.sv | grep -v '/pcc_pkg.sv$$')
GATE_PLANTED = $(GATE_EQUIVALENCE)/planted
.PHONY: gate-release-rtl gate-equivalence gate-equivalence-bad
gate-release-rtl:
	$(foreach release,2_1 3_0,rm -rf $(call gate_release_rtl,$(release)); mkdir -p $(call gate_release_rtl,$(release)); \
	  git archive $(GATE_RELEASE_COMMIT_$(release)) rtl | tar -x -C $(call gate_release_rtl,$(release));)
	$(RELEASE_REPAIRS) $(call gate_release_rtl,3_0)/rtl

# one unit against one release: $(1) module, $(2) release
define gate_unit
REFERENCE_SOURCES="$(call gate_reference,$(2))" SYNTH_SOURCES="$(abspath $(PACKAGE) $(RTL))" UNIT_TIES="$(GATE_TIES_$(1))" \
  $(UNIT_EQUIVALENCE_RUN) $(GATE_EQUIVALENCE)/$(1)_$(2) $(1) core_clk > $(GATE_EQUIVALENCE)/$(1)_$(2).log 2>&1 || status=1; \
sed 's/^/release $(2): /' $(GATE_EQUIVALENCE)/$(1)_$(2)/verdict 2>/dev/null \
  || { echo "$(1) against release $(2): failed before a verdict, see $(GATE_EQUIVALENCE)/$(1)_$(2).log"; status=1; };
endef

gate-equivalence: gate-release-rtl
	@status=0; \
	$(foreach unit,$(GATE_UNITS),$(call gate_unit,$(word 1,$(subst :, ,$(unit))),$(word 2,$(subst :, ,$(unit))))) \
	exit $$status

gate-equivalence-bad: gate-release-rtl
	rm -rf $(GATE_PLANTED)
	mkdir -p $(GATE_PLANTED)
	cp $(PACKAGE) $(RTL) $(GATE_PLANTED)
	sed -i '/u_difference_gate (/,/);/s/\.enable([^)]*)/.enable(1'"'"'b1)/' $(GATE_PLANTED)/pcc_canceller.sv
	grep -q "enable(1'b1)" $(GATE_PLANTED)/pcc_canceller.sv
	REFERENCE_SOURCES="$(call gate_reference,2_1)" UNIT_TIES="$(GATE_TIES_pcc_canceller)" \
	  SYNTH_SOURCES="$(GATE_PLANTED)/pcc_pkg.sv $$(ls $(GATE_PLANTED)/*.sv | grep -v '/pcc_pkg.sv$$')" \
	  $(UNIT_EQUIVALENCE_RUN) $(GATE_EQUIVALENCE)/planted_canceller pcc_canceller core_clk \
	  > $(GATE_EQUIVALENCE)/planted_canceller.log 2>&1 || true
	cat $(GATE_EQUIVALENCE)/planted_canceller/verdict
	grep -qE '^pcc_canceller: ($(call UNIT_EQUIVALENCE_CAUGHT,u_difference_gate))' $(GATE_EQUIVALENCE)/planted_canceller/verdict
	sed -i '0,/end else if (test_select) begin/s//end else if (test_select | write_data[0]) begin/' $(GATE_PLANTED)/pcc_queue.sv
	grep -q 'end else if (test_select | write_data\[0\]) begin' $(GATE_PLANTED)/pcc_queue.sv
	REFERENCE_SOURCES="$(call gate_reference,3_0)" UNIT_TIES="$(GATE_TIES_pcc_queue)" \
	  SYNTH_SOURCES="$(GATE_PLANTED)/pcc_pkg.sv $$(ls $(GATE_PLANTED)/*.sv | grep -v '/pcc_pkg.sv$$')" \
	  $(UNIT_EQUIVALENCE_RUN) $(GATE_EQUIVALENCE)/planted_queue pcc_queue core_clk \
	  > $(GATE_EQUIVALENCE)/planted_queue.log 2>&1 || true
	cat $(GATE_EQUIVALENCE)/planted_queue/verdict
	grep -qE '^pcc_queue: NOT-EQUIVALENT \(exit 1\)' $(GATE_EQUIVALENCE)/planted_queue/verdict

# a stage's database as DEF, for the checks that run in OpenROAD
STAGE_DIR = $(BUILD)/stages/$(VARIANT)
$(STAGE_DIR)/%.def: $(RESULTS)/%.odb
	mkdir -p $(@D)
	STAGE=$* STAGE_DEF=$@ $(PNR_EXE) -exit -no_splash flow/write_def.tcl

# clock tree insertion and skew in both functional modes at both corners
# An extracted stage is timed in OpenROAD, as sign-off times it. Before routing only
# the router's estimates follow the extraction rules, so it times the stage itself.
CLOCK_STAGE ?= 4_cts
CLOCK_DEF = $(CHECK_STAGES)/$(CLOCK_STAGE).def
CLOCK_SPEF = $(wildcard $(CHECK_RUN)/$(CLOCK_STAGE).spef)
CLOCK_TIMER = $(if $(CLOCK_SPEF),openroad,$(PNR_EXE))
export CLOCK_DEF CLOCK_SPEF
.PHONY: clock-report
clock-report: $(CLOCK_DEF)
	@status=0; \
	for mode in func_A func_B; do \
	  for corner in slow fast; do \
	    report=$(CHECK_STAGES)/clock_report.$(CLOCK_STAGE).$$mode.$$corner.rpt; \
	    PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner $(CLOCK_TIMER) -exit -no_splash scripts/clock_report.tcl \
	      > $$report 2>&1 || status=1; \
	    sed -n '/^clock report/,$$p' $$report; \
	  done; \
	done; \
	exit $$status

# the spare cells of the routed layout: their table, reach and share, then the slack
# of the likeliest units against a detour to the nearest cluster in both modes
SPARE_MAP = $(CHECK_RESULTS)/spare_map.csv
.PHONY: spare-map
spare-map: $(CHECK_RESULTS)/final.def
	@mkdir -p $(CHECK_VERIF)/spare_map
	@status=0; \
	for mode in map func_A func_B; do \
	  log=$(CHECK_VERIF)/spare_map/$$mode.log; \
	  MODE=$$mode ROUTED_DEF=$(CHECK_RESULTS)/final.def ROUTED_SPEF=$(CHECK_RUN)/6_final.spef SPARE_MAP=$(SPARE_MAP) \
	    openroad -exit -no_splash scripts/spare_map.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL) |^spare (map|left)' $$log || { echo "spare-map: $$mode gave no result"; status=1; }; \
	done; \
	exit $$status

# The spare map on a copy of the routed layout with another net's Metal2 laid over
# the first open spare mux output, which spare-output-access must report.
SPARE_BAD = $(CHECK_VERIF)/spare_map_bad
.PHONY: spare-map-bad
spare-map-bad: $(CHECK_RESULTS)/final.def
	@mkdir -p $(SPARE_BAD)
	@ROUTED_DEF=$(CHECK_RESULTS)/final.def BAD_DEF=$(SPARE_BAD)/final.def \
	  openroad -exit -no_splash scripts/spare_output_cover.tcl > $(SPARE_BAD)/cover.log 2>&1 \
	  || { tail -5 $(SPARE_BAD)/cover.log; exit 1; }
	@grep '^spare cover' $(SPARE_BAD)/cover.log
	@MODE=map ROUTED_DEF=$(SPARE_BAD)/final.def SPARE_MAP=$(SPARE_BAD)/spare_map.csv \
	  openroad -exit -no_splash scripts/spare_map.tcl > $(SPARE_BAD)/map.log 2>&1; \
	grep -E '^(pass|FAIL) ' $(SPARE_BAD)/map.log; \
	output=$$(sed -n 's/^spare cover: \([^ ]*\) under .*/\1/p' $(SPARE_BAD)/cover.log); \
	test -n "$$output" && \
	  grep -E "^FAIL +spare-output-access +.* 1 covered by another net \{?$$output " $(SPARE_BAD)/map.log > /dev/null \
	  || { echo "spare-map-bad: spare-output-access did not report $$output alone"; exit 1; }; \
	echo "spare-map-bad: spare-output-access fails on $$output as it must"

# a picture of the final layout
.PHONY: layout-image
layout-image: $(STAGE_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(BUILD)/layout.png openroad -exit -no_splash scripts/layout_image.tcl

# placement density of the rows around the crossing and the bus slave
DENSITY_DEF ?= $(SIGNOFF_RESULTS)/final.def
.PHONY: bin-density
bin-density:
	for unit in u_cdc u_ahb; do \
	  scripts/bin_density.py $(DENSITY_DEF) --unit $$unit --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) || exit 1; \
	done

# the spare clusters on the final layout, for its run record
.PHONY: spare-image
spare-image: $(SIGNOFF_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE=$(BUILD)/spares.png IMAGE_WIDTH=900 openroad -exit -no_splash scripts/spare_image.tcl

# a stage's timing in one mode and corner, on the router's own database
STAGE ?= 5_1_grt
CORNER ?= slow
.PHONY: stage-timing
stage-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(STAGE) CORNER=$(CORNER) $(PNR_EXE) -exit -no_splash scripts/stage_timing.tcl \
	  > $(BUILD)/stage_timing.$(VARIANT).$(STAGE).$(MODE).$(CORNER).rpt 2>&1
	sed -n '/^stage timing/,/^Startpoint/p' $(BUILD)/stage_timing.$(VARIANT).$(STAGE).$(MODE).$(CORNER).rpt

# placed timing at the slow corner
MODE ?= func_A
export MODE
timing: $(PLACED_DEF)
	openroad -exit -no_splash scripts/placed_timing.tcl | tee $(BUILD)/placed_timing.$(VARIANT).$(MODE).rpt

clean:
	rm -rf $(BUILD)

# project tests of the RTL
VERIF = $(PROJECT_ROOT)/build/verif
VERIF_RTL = $(VERIF)/rtl.list
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: clock-switch reset-x bench-signoff ci

$(VERIF_RTL): design.json $(DESIGN_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(DESIGN_FILES)) > $@

clock-switch: $(CHECK_RTL)
	tests/clock_switch/run.sh --sources $(CHECK_RTL) --out $(CHECK_VERIF)/clock_switch

reset-x: $(CHECK_RTL)
	tests/reset_x/run.sh --sources $(CHECK_RTL) --out $(CHECK_VERIF)/reset_x

# the memory test's failure bit left out of its reset, which must fail
RESET_X_BAD = $(CHECK_VERIF)/reset_x_bad
.PHONY: reset-x-bad
reset-x-bad: $(CHECK_RTL)
	mkdir -p $(RESET_X_BAD)
	sed -n "0,/failure_bit <= '0;/{/failure_bit <= '0;/d}; p" rtl/pcc_memory_test.sv > $(RESET_X_BAD)/pcc_memory_test.sv
	test $$(grep -c "failure_bit <= '0;" $(RESET_X_BAD)/pcc_memory_test.sv) -eq 1
	! tests/reset_x/run.sh --sources $(CHECK_RTL) --replace pcc_memory_test.sv=$(RESET_X_BAD)/pcc_memory_test.sv \
	  --out $(RESET_X_BAD)
	grep -q 'memory test state unknown' $(RESET_X_BAD)/reset_x.log

# sign-off of the sources: lock, design description, testbench, coverage and mutants
BENCH_CHECKS = lock,design,bench,coverage,mutants
bench-signoff:
	signoff run signoff/$(TOP).toml --only $(BENCH_CHECKS) -j 4 --out build/signoff/function

# continuous integration: sources with coverage and mutants, then the flow through
# placement and its checks
CI_STEPS = bench-signoff clock-switch reset-x estimate-gate loop-floor-bad sram-model bench-kit-sram memory-faults memory-corners release-lockstep lanes1-throughput place check-floorplan equivalence early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# hand-off views from the routed database
# They are made from the files that the final stage left and never start the flow,
# so a copy of a routed run serves as BUILD too.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func_A func_B shift
VIEW_THREADS = 4
VIEW_INPUTS = $(CHECK_RUN)/6_final.odb $(CHECK_RESULTS)/final.gds $(CHECK_RESULTS)/final.def
.PHONY: views
views:
	@for file in $(VIEW_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(CHECK_RESULTS)/final.gds $(VIEWS)/$(TOP).gds
	MODE=map ROUTED_DEF=$(CHECK_RESULTS)/final.def SPARE_MAP=$(VIEWS)/$(TOP).spares.csv \
	  openroad -exit -no_splash scripts/spare_map.tcl \
	  > $(VIEWS)/spares.log 2>&1 || { tail -5 $(VIEWS)/spares.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEWS=$(VIEWS) VIEW_PARASITICS=1 ROUTED_DEF=$(CHECK_RESULTS)/final.def \
	    openroad -threads $(VIEW_THREADS) -exit -no_splash scripts/write_views.tcl \
	    > $(VIEWS)/$$corner.parasitics.log 2>&1 || { tail -5 $(VIEWS)/$$corner.parasitics.log; exit 1; }; \
	  RESULTS=$(CHECK_RUN) CORNER=$$corner VIEWS=$(VIEWS) $(PNR_EXE) -threads $(VIEW_THREADS) -exit -no_splash scripts/write_views.tcl \
	    > $(VIEWS)/$$corner.log 2>&1 || { tail -5 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  RESULTS=$(CHECK_RUN) CORNER=typ VIEW_MODE=$$mode VIEWS=$(VIEWS) $(PNR_EXE) -threads $(VIEW_THREADS) -exit -no_splash scripts/write_views.tcl \
	    > $(VIEWS)/$$mode.log 2>&1 || { tail -5 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	tclsh scripts/check_lef_view.tcl $(VIEWS)/$(TOP).lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_RESULTS)/final.def
	tclsh scripts/check_sdc_view.tcl $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc)
	ls -l $(VIEWS)

# the views read back: timing of each mode and corner from the view netlist,
# parasitics and constraints, then the abstract and models in the router
VIEW_CHECKS = $(VIEWS)/check
.PHONY: check-views
check-views:
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEWS=$(VIEWS) VIEW_CHECK=timing VIEW_MODE=$$mode CORNER=$$corner sta -no_splash -exit scripts/check_views.tcl \
	      > $(VIEW_CHECKS)/$$mode.$$corner.log 2>&1 || { echo "check-views: $$mode at $$corner failed"; status=1; }; \
	  done; \
	done; \
	VIEWS=$(VIEWS) VIEW_CHECK=abstract $(PNR_EXE) -threads 1 -exit -no_splash scripts/check_views.tcl \
	  > $(VIEW_CHECKS)/abstract.log 2>&1 || { echo "check-views: abstract or models failed"; status=1; }; \
	grep -h '^view ' $(VIEW_CHECKS)/*.log; \
	exit $$status

# the project's own checks on the routed layout
LOGS = $(BUILD)/logs/ihp-sg13g2/$(TOP)/$(VARIANT)
FINAL_NETLIST = $(CHECK_RESULTS)/final.v
SWITCH_PROBES = --probe 'SELECT=clock_switch_tb.dut.\u_ahb.select_a ' \
  --probe 'ENABLE_A=clock_switch_tb.dut.\u_clock_mux.enable_a ' \
  --probe 'ENABLE_B=clock_switch_tb.dut.\u_clock_mux.enable_b ' \
  --probe 'MUX_CLOCK=clock_switch_tb.dut.\u_clock_mux.u_core_select.u_cell .Y'
.PHONY: scan-shift clock-switch-netlist lanes1-throughput clock-duty overflow-long coupling-report lms-rounding mutant-proofs signoff

scan-shift: $(CHECK_RESULTS)/final.def
	mkdir -p $(CHECK_VERIF)/scan_shift
	grep -o 'chain [0-7] holds [0-9]*' $(CHECK_SCAN_LOG) | awk '{ print $$4 }' > $(CHECK_VERIF)/scan_shift/lengths.txt
	tests/scan_shift/run.sh --netlist $(FINAL_NETLIST) --lengths-file $(CHECK_VERIF)/scan_shift/lengths.txt --out $(CHECK_VERIF)/scan_shift

clock-switch-netlist: $(CHECK_RESULTS)/final.def
	for corner in slow typ fast; do \
	  mkdir -p $(CHECK_VERIF)/clock_switch_$$corner && \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(CHECK_RUN)/6_final.spef SDC=tests/clock_switch/ports.sdc CORNER=$$corner \
	    SDF_OUT=$(CHECK_VERIF)/clock_switch_$$corner/$$corner.sdf \
	    $(PNR_EXE) -no_splash -exit tests/clock_switch/write_sdf.tcl > $(CHECK_VERIF)/clock_switch_$$corner/sdf.log 2>&1 && \
	  tests/clock_switch/run.sh --netlist $(FINAL_NETLIST) --sdf $(CHECK_VERIF)/clock_switch_$$corner/$$corner.sdf \
	    $(SWITCH_PROBES) --out $(CHECK_VERIF)/clock_switch_$$corner || exit 1; \
	done

lanes1-throughput:
	tests/lanes1_throughput.sh

# falling minus rising delay through the clock mux, by static timing at each corner
DUTY_LIMIT_PS = 2.0
clock-duty: $(CHECK_RESULTS)/final.def
	mkdir -p $(CHECK_VERIF)/clock_duty
	for corner in slow typ fast; do \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(CHECK_RUN)/6_final.spef CORNER=$$corner REPORT=$(CHECK_VERIF)/clock_duty/$$corner.txt \
	    $(PNR_EXE) -no_splash -exit scripts/clock_mux_duty.tcl > $(CHECK_VERIF)/clock_duty/$$corner.log 2>&1 || exit 1; \
	done
	cat $(CHECK_VERIF)/clock_duty/slow.txt; tail -q -n +2 $(CHECK_VERIF)/clock_duty/typ.txt $(CHECK_VERIF)/clock_duty/fast.txt
	awk -v limit=$(DUTY_LIMIT_PS) 'FNR > 1 { rows++; if ($$5 > limit || $$5 < -limit) bad++ } \
	  END { if (rows != 2 * 3 || bad) { print "clock-duty: " bad + 0 " of " rows + 0 " rows over " limit " ps"; exit 1 } }' \
	  $(CHECK_VERIF)/clock_duty/slow.txt $(CHECK_VERIF)/clock_duty/typ.txt $(CHECK_VERIF)/clock_duty/fast.txt

# the steady part of a testbench run, from the tap accesses, for the power window
POWER_TEST ?= workload
.PHONY: power-window
power-window:
	tests/power_window/run.sh --test $(POWER_TEST) --out $(VERIF)/power_window

# proofs that the two surviving mutants change no output (the equivalence check gave no answer)
mutant-proofs:
	tests/mutant_proofs/run.sh --out $(PROJECT_ROOT)/build/mutant_proofs

# the estimate register after a restart, on the RTL and on a copy with the load-cycle
# term of its gate held at one (mutant 6 of release 3.0's draw), which must fail
.PHONY: estimate-gate estimate-gate-bad
estimate-gate:
	tests/estimate_gate/run.sh --out $(VERIF)/estimate_gate

estimate-gate-bad:
	! tests/estimate_gate/run.sh --bad --out $(VERIF)/estimate_gate_bad
	grep -q '^RESULT estimate_gate FAIL$$' $(VERIF)/estimate_gate_bad/estimate_gate.log

# the testbench's loop_floor test alone, and the same on a copy of the tracker whose
# integrator keeps its old value instead of taking its floor, which must fail
.PHONY: loop-floor loop-floor-bad
loop-floor:
	tests/loop_floor/run.sh --out $(VERIF)/loop_floor

loop-floor-bad:
	mkdir -p $(VERIF)
	! tests/loop_floor/run.sh --bad --out $(VERIF)/loop_floor_bad > $(VERIF)/loop_floor_bad.log 2>&1
	tail -1 $(VERIF)/loop_floor_bad.log
	grep -q '^RESULT loop_floor FAIL$$' $(VERIF)/loop_floor_bad.log
	grep -q ' sample mismatches$$' $(VERIF)/loop_floor_bad.log

# the project's SRAM models in lockstep with the kit's, and on a copy whose
# 2048x64 write-through returns the old word, which must fail
.PHONY: sram-model sram-model-bad memory-faults memory-faults-bad
sram-model:
	tests/sram_model/run.sh --out $(VERIF)/sram_model

sram-model-bad:
	! tests/sram_model/run.sh --bad --out $(VERIF)/sram_model_bad
	grep -q '^RESULT sram_model FAIL$$' $(VERIF)/sram_model_bad/sram_model.log

# the sign-off bench on the kit's SRAM models, each run without its fault case, and
# on a copy of the kit's single-port model that reads bit 0 inverted, which must fail
.PHONY: bench-kit-sram bench-kit-sram-bad
bench-kit-sram:
	tests/bench_kit_sram/run.sh --jobs 4 --out $(VERIF)/bench_kit_sram

bench-kit-sram-bad:
	mkdir -p $(VERIF)
	! tests/bench_kit_sram/run.sh --bad --jobs 4 --out $(VERIF)/bench_kit_sram_bad > $(VERIF)/bench_kit_sram_bad.log 2>&1
	tail -1 $(VERIF)/bench_kit_sram_bad.log
	grep -q '^RESULT bench_kit_sram FAIL (0 of ' $(VERIF)/bench_kit_sram_bad.log

# the memory test's fault sweep, and the same on a copy of the queue and tap
# memories whose compares never fail, which must fail every fault case
MEMORY_FAULTS_BAD = $(VERIF)/memory_faults_bad
memory-faults: $(VERIF_RTL)
	tests/memory_faults/run.sh --sources $(VERIF_RTL) --jobs 4 --out $(VERIF)/memory_faults

memory-faults-bad: $(VERIF_RTL)
	rm -rf $(MEMORY_FAULTS_BAD)
	mkdir -p $(MEMORY_FAULTS_BAD)/rtl
	sed 's/compare_fail\[bank\] <= |(/compare_fail[bank] <= 1'"'"'b0 \& |(/' rtl/pcc_queue.sv > $(MEMORY_FAULTS_BAD)/rtl/pcc_queue.sv
	sed 's/compare_fail\[lane\] <= |(/compare_fail[lane] <= 1'"'"'b0 \& |(/' rtl/pcc_tap_memory.sv > $(MEMORY_FAULTS_BAD)/rtl/pcc_tap_memory.sv
	grep -q "compare_fail\[bank\] <= 1'b0 &" $(MEMORY_FAULTS_BAD)/rtl/pcc_queue.sv
	grep -q "compare_fail\[lane\] <= 1'b0 &" $(MEMORY_FAULTS_BAD)/rtl/pcc_tap_memory.sv
	! tests/memory_faults/run.sh --sources $(VERIF_RTL) --jobs 4 --out $(MEMORY_FAULTS_BAD)/sweep \
	  --replace pcc_queue.sv=$(MEMORY_FAULTS_BAD)/rtl/pcc_queue.sv \
	  --replace pcc_tap_memory.sv=$(MEMORY_FAULTS_BAD)/rtl/pcc_tap_memory.sv > $(MEMORY_FAULTS_BAD)/sweep.log 2>&1
	tail -1 $(MEMORY_FAULTS_BAD)/sweep.log
	test $$(grep -c '^FAIL ' $(MEMORY_FAULTS_BAD)/sweep.log) -eq $$(grep -vcE '^\s*(#|$$)|none' tests/memory_faults/cases.txt)

# the memory test's corners at the start edge C0, and the same on copies whose
# overrun gate opens a cycle late and whose tap requests pass the test select,
# which must fail every case marked fail in the case list
MEMORY_CORNERS_BAD = $(VERIF)/memory_corners_bad
.PHONY: memory-corners memory-corners-bad
memory-corners: $(VERIF_RTL)
	tests/memory_corners/run.sh --sources $(VERIF_RTL) --jobs 4 --out $(VERIF)/memory_corners

memory-corners-bad: $(VERIF_RTL)
	rm -rf $(MEMORY_CORNERS_BAD)
	mkdir -p $(MEMORY_CORNERS_BAD)
	! tests/memory_corners/run.sh --sources $(VERIF_RTL) --jobs 4 --bad --out $(MEMORY_CORNERS_BAD)/run \
	  > $(MEMORY_CORNERS_BAD)/run.log 2>&1
	tail -2 $(MEMORY_CORNERS_BAD)/run.log
	for name in $$(awk '$$1 !~ /^#/ && $$3 == "fail" { print $$1 }' tests/memory_corners/cases.txt); do \
	  grep -q "^FAIL $$name " $(MEMORY_CORNERS_BAD)/run.log || { echo "memory-corners-bad: $$name did not fail"; exit 1; }; \
	done

# the working tree and release 3.0's RTL with its two repairs in one simulation, every
# output compared at every edge, with no access to ID or to 0x038 to 0x047; the bad
# input lets release 3.0 refuse SATURATIONS at 0x034 and must fail
RELEASE_LOCKSTEP_BAD = $(VERIF)/release_lockstep_bad
.PHONY: release-lockstep release-lockstep-bad
release-lockstep: $(VERIF_RTL)
	RELEASE_LOCKSTEP_COMMIT=$(RELEASE_RTL_COMMIT) tests/release_lockstep/run.sh --sources $(VERIF_RTL) --jobs 4 \
	  --out $(VERIF)/release_lockstep

release-lockstep-bad: $(VERIF_RTL)
	! RELEASE_LOCKSTEP_COMMIT=$(RELEASE_RTL_COMMIT) tests/release_lockstep/run.sh --bad --sources $(VERIF_RTL) --jobs 4 \
	  --out $(RELEASE_LOCKSTEP_BAD) > $(RELEASE_LOCKSTEP_BAD).log 2>&1
	tail -1 $(RELEASE_LOCKSTEP_BAD).log
	grep -q '^RESULT release_lockstep FAIL$$' $(RELEASE_LOCKSTEP_BAD).log
	grep -q 'MISMATCH .* hresp: working tree 0, release 3.0 1' $(RELEASE_LOCKSTEP_BAD).log

# the model's step shift, rounded against truncated (design review DR-11)
lms-rounding:
	mkdir -p $(VERIF)/lms_rounding
	$(SIM) --top lms_rounding_tb model/pcc_model_pkg.sv tests/lms_rounding_tb.sv > $(VERIF)/lms_rounding/run.log 2>&1 \
	  || { tail -5 $(VERIF)/lms_rounding/run.log; exit 1; }
	grep -E 'dB|passed' $(VERIF)/lms_rounding/run.log
	grep -q '^LMS rounding check passed' $(VERIF)/lms_rounding/run.log

# the full-size frame table overflow cases, about an hour of simulation
overflow-long:
	tests/overflow_long/run.sh --out $(VERIF)/overflow_long

# the kit's antenna deck, made stricter at run time, on the final GDS (about
# half an hour); antenna-strict-bad shows that a gate on a long wire fails it
antenna-strict: $(CHECK_RESULTS)/final.def
	tests/antenna_strict/run.sh $(CHECK_RESULTS)/final.gds $(TOP) $(CHECK_VERIF)/antenna_strict 4

antenna-strict-bad:
	tests/antenna_strict/run.sh --bad $(VERIF)/antenna_strict_bad

# crosstalk on the reset and scan-enable trees, from the extracted coupling
coupling-report: $(CHECK_RESULTS)/final.def
	mkdir -p $(CHECK_VERIF)/coupling
	scripts/coupling_report.py $(CHECK_RUN)/6_final.spef --nets '^control_tree_net_' > $(CHECK_VERIF)/coupling/control_trees.txt
	head -6 $(CHECK_VERIF)/coupling/control_trees.txt; tail -1 $(CHECK_VERIF)/coupling/control_trees.txt

# the sign-off power broken down by macro port, clock part, register and unit
# (POWER_ARGS=--rst for a list-table)
POWER_DIR ?= build/signoff/$(TOP)/power
POWER_ACTIVITY ?= $(POWER_DIR)/../activity/activity.tcl
POWER_NETLIST ?= $(FINAL_NETLIST)
.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	scripts/power_breakdown.py --power $(POWER_DIR) --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) $(POWER_ARGS)

# Mode B power: the sign-off power check on the two clk_b legs of the mode_b run,
# from 410 to 790 us and from 900 to 1280 us (make power-window POWER_TEST=mode_b),
# each from a copy of the configuration with its own power section, then broken down.
MODE_B = $(PROJECT_ROOT)/build/power_mode_b
MODE_B_LEGS = leg1:410000:790000 leg2:900000:1280000
.PHONY: power-mode-b
power-mode-b: $(SIGNOFF_RESULTS)/final.def
	rm -rf $(MODE_B)
	mkdir -p $(MODE_B)
	@status=0; \
	for leg in $(MODE_B_LEGS); do \
	  name=$${leg%%:*}; window=$${leg#*:}; from=$${window%%:*}; to=$${window#*:}; \
	  awk -v from=$$from -v to=$$to '/^\[power\]$$/ { print; print "mode = \"func_B\""; print "workload = \"+test=mode_b\""; \
	    print "from_ns = " from; print "to_ns = " to; skip = 1; next } skip && /^(from|to)_ns/ { next } { skip = 0; print }' \
	    signoff/$(TOP).toml | sed 's/^patience = /name = "$(TOP)_mode_b_'$$name'"\npatience = /' > signoff/.$(TOP)_mode_b_$$name.toml; \
	  grep -q 'mode = "func_B"' signoff/.$(TOP)_mode_b_$$name.toml || { echo "power-mode-b: no power section to change"; exit 1; }; \
	  signoff run signoff/.$(TOP)_mode_b_$$name.toml --only power --out $(MODE_B)/$$name > $(MODE_B)/$$name.log 2>&1 & \
	done; \
	wait; \
	for leg in $(MODE_B_LEGS); do \
	  name=$${leg%%:*}; \
	  rm -f signoff/.$(TOP)_mode_b_$$name.toml; \
	  grep -E '^(PASS|FAIL|ERROR) +power' $(MODE_B)/$$name.log || { echo "power-mode-b: $$name gave no power result"; status=1; continue; }; \
	  scripts/power_breakdown.py --power $(MODE_B)/$$name/power --activity $(MODE_B)/$$name/activity/activity.tcl \
	    --netlist $(FINAL_NETLIST) > $(MODE_B)/$$name.breakdown.txt || status=1; \
	  grep -E 'total|sign-off power_mw' $(MODE_B)/$$name.breakdown.txt; \
	done; \
	exit $$status

# the same on a copy of the power folder whose instances.tsv is cut short, which must fail
POWER_BAD = $(VERIF)/power_breakdown_bad
power-breakdown-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/power
	cp $(POWER_DIR)/power.tcl $(POWER_DIR)/clocks.log $(POWER_BAD)/power
	cp $(POWER_DIR)/../report.json $(POWER_BAD)
	head -c 4000000 $(POWER_DIR)/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@if scripts/power_breakdown.py --power $(POWER_BAD)/power --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) \
	  > $(POWER_BAD)/run.log 2>&1; then \
	  echo "power-breakdown-bad: the cut instances.tsv passed"; exit 1; \
	fi
	@grep 'FAIL: .*instances.tsv' $(POWER_BAD)/run.log \
	  || { echo "power-breakdown-bad: it failed, but not on instances.tsv (see $(POWER_BAD)/run.log)"; exit 1; }

# whole sign-off of the routed layout, with every own check beside it; all run, and
# any miss fails the target (SIGNOFF_ARGS=--record or --release pass through)
OWN_CHECKS = clock-switch reset-x lanes1-throughput check-floorplan scan-shift clock-switch-netlist clock-duty \
  coupling-report overflow-long lms-rounding mutant-proofs antenna-strict spare-map spare-map-bad \
  release-equivalence gate-equivalence power-window estimate-gate loop-floor-bad sram-model bench-kit-sram memory-faults \
  memory-corners release-lockstep
SIGNOFF_LOG = $(BUILD)/signoff.log
own-%:
	@mkdir -p $(CHECK_VERIF)
	@$(MAKE) --no-print-directory $* > $(CHECK_VERIF)/$*.log 2>&1 && echo "signoff: $* passed" \
	  || { echo "signoff: $* failed, see $(CHECK_VERIF)/$*.log"; exit 1; }

signoff: $(SIGNOFF_RESULTS)/final.def $(VERIF_RTL)
	status=0; \
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix own-,$(OWN_CHECKS)) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || { echo "signoff: clock-report failed"; status=1; }; \
	wait $$run || status=1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' $(SIGNOFF_LOG); \
	exit $$status
