SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQUIVALENCE = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl
EQUIVALENCE_RUN = $(PROJECT_ROOT)/tools/eqcheck.sh
UNIT_EQUIVALENCE_RUN = $(PROJECT_ROOT)/tools/unit_eqcheck.sh

# the verdict in a check's report, and the one that shows a difference
EQUIVALENCE_VERDICT = "verdict":"[A-Z_-]*"
EQUIVALENCE_DIFFERENT = "verdict":"NOT-EQUIVALENT"

# outcomes of a unit check that show a change planted at instance $(1)
# A clock gate whose enable is a constant is refused ahead of any proof, with the
# gate named. A wider enable that still varies gives no answer (exit 2), which
# fails the unit check but is not taken as a finding here.
UNIT_EQUIVALENCE_CAUGHT = NOT-EQUIVALENT \(exit 1\)|REJECTED \(exit 3\) candidate-controls-not-plain: .*$(1)

# layout settings of the router
# Its tree builder trades skew for slack unless it is given a bound, and its wire
# estimates follow the extraction rules only when it is given them.
export PNR_CTS_ARGS = -max_skew 0.15
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/parasitics.tcl

# the simulator and its wrapper
include $(dir $(lastword $(MAKEFILE_LIST)))sim_rules.mk
