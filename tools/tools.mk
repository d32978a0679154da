# Tools for synthesis and layout

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# Synthesis script, with its settings in the environment and the sources as arguments
SYNTH_THREADS ?= 4
SYNTH_COMMAND = TMPDIR=/tmp PLATFORM_DIR=$(abspath $(PLATFORM)) SYNTH_DIR=$(abspath $(SYNTH)) DESIGN_TOP=$(TOP) \
	CORE_PERIOD=$(CORE_PERIOD) SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl

# Place and route program for the flow, on pinned threads. Its tree builder and timing repair spend clock skew
# on setup unless a limit is given, and the registers at the ports must stay near the mean arrival. On a routed
# layout its hold repair pads only the ends that miss, so that few nets are routed again.
LAYOUT_THREADS ?= 8
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) CTS_ARGS='-max_skew 40' ECO_REPAIR_ARGS='-hold_missed_only' \
	ECO_SETUP_ARGS='$(PATCH_REPAIR_ARGS)' ECO_HOLD_ARGS='-hold_missed_only $(PATCH_REPAIR_ARGS)'

# A patch's repairs move no placed cell and never place the die again
PATCH_REPAIR_ARGS = -skip_cell_moves -skip_placing_again

# Router of the top-level trial, which runs its script alone, outside the flow
TRIAL_ROUTER = $(LAYPNR)
