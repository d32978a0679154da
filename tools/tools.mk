# Tools for synthesis and layout

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# Synthesis script, with its settings in the environment and the sources as arguments
SYNTH_COMMAND = TMPDIR=/tmp PLATFORM_DIR=$(abspath $(PLATFORM)) SYNTH_DIR=$(abspath $(SYNTH)) DESIGN_TOP=$(TOP) \
	$(GATESYN) tools/synth.tcl

# Place and route program for the flow, on pinned threads
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR) NUM_CORES=8
