SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQUIVALENCE = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl
EQUIVALENCE_RUN = $(PROJECT_ROOT)/tools/eqcheck.sh

# the simulator and its wrapper
include $(dir $(lastword $(MAKEFILE_LIST)))sim_rules.mk
