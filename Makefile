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

.PHONY: all synth floorplan place cts route final equivalence early check-floorplan timing clean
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

$(NETLIST): $(SYNTH_PACKAGE) $(RTL) $(CONSTRAINTS) tools/synth.tcl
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

$(RESULTS)/1_synth.odb: $(NETLIST) $(CONSTRAINTS) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pin_edge_registers.tcl flow/pin_edge_release.tcl flow/pins.tcl
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/clock_tree_post.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# checks on the placed design
PLACED_DEF = $(BUILD)/$(TOP).$(VARIANT).placed.def
PLACED_NETLIST = $(BUILD)/$(TOP).$(VARIANT).placed.v
export PLACED_DEF RESULTS

$(PLACED_DEF) $(PLACED_NETLIST): $(RESULTS)/3_place.odb
	$(PNR_EXE) -exit -no_splash flow/write_def.tcl

check-floorplan: $(PLACED_DEF)
	openroad -exit -no_splash scripts/check_floorplan.tcl

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

equivalence: $(PLACED_NETLIST)
	$(EQUIVALENCE_RUN) $(BUILD)/equivalence_$(VARIANT) $(PLACED_NETLIST)

# placed timing at the slow corner
MODE ?= func_A
export MODE
timing: $(PLACED_DEF)
	openroad -exit -no_splash scripts/placed_timing.tcl | tee $(BUILD)/placed_timing.$(VARIANT).$(MODE).rpt

clean:
	rm -rf $(BUILD)
