SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQUIVALENCE = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl
EQUIVALENCE_RUN = $(PROJECT_ROOT)/tools/eqcheck.sh

# layout settings of the router
# Its tree builder trades skew for slack unless it is given a bound, and its wire
# estimates follow the extraction rules only when it is given them.
export PNR_CTS_ARGS = -max_skew 0.15
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/parasitics.tcl

# the simulator and its wrapper
include $(dir $(lastword $(MAKEFILE_LIST)))sim_rules.mk
