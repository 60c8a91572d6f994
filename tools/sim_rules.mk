# simulator used by the tests under tests/
SIMULATOR ?= poppy
SIM := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))simulate)
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 3
export SIMULATOR SIM SIM_THREADS SIM_BUILD_THREADS
