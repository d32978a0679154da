# Tuxford-SRU implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := tuxford_sru
BUILD := build
PLATFORM := $(BUILD)/platform/asap7
FLOW_HOME ?= /opt/orfs/flow

# Sign-off level: 2_1, the three-pipeline product of release 2.1, or 2160p30, the two-pipeline derivative. The level
# picks the design file, sign-off configuration, flow settings and build folder.
LEVEL ?= 2_1
ifeq ($(LEVEL),2_1)
DESIGN_FILE := design.json
FLOW_CONFIG := flow/config.mk
LEVEL_BUILD := $(BUILD)
else ifeq ($(LEVEL),2160p30)
DESIGN_FILE := design_2160p30.json
FLOW_CONFIG := flow/config_2160p30.mk
LEVEL_BUILD := $(BUILD)/2160p30
else
$(error LEVEL is 2_1 or 2160p30, not $(LEVEL))
endif
PRODUCT := $(TOP)_$(LEVEL)
PRODUCT_CONFIG := signoff/$(PRODUCT).toml
SYNTH := $(LEVEL_BUILD)/synth
LAYOUT := $(LEVEL_BUILD)/layout
RESULTS := $(LAYOUT)/results/asap7/$(TOP)/base

include tools/tools.mk

# Sources and RTL defines of the level's design file
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error the design file $(DESIGN_FILE) of LEVEL=$(LEVEL) is missing)
endif
RTL := $(shell python3 -c 'import glob, json, sys; files = [f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))' $(DESIGN_FILE))
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_FILE))

# Core clock period in ps, from the level's flow settings, which hand it to the constraints in the flow. The query
# runs without this make's flags, so that make -n still reads it.
CORE_PERIOD := $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f $(FLOW_CONFIG) \
	--eval 'core-period: ; @echo $$(CORE_PERIOD)' core-period)
ifeq ($(CORE_PERIOD),)
$(error $(FLOW_CONFIG) sets no CORE_PERIOD)
endif

# Settings and hooks of each stage, so that a change restarts the flow from its own stage
FLOORPLAN_FILES := $(sort flow/config.mk $(FLOW_CONFIG)) tools/tools.mk $(wildcard constraints/*.sdc) \
	$(addprefix flow/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl rows.tcl pdn.tcl pdn_check.tcl supply_check.tcl \
	sdc_check.tcl) views/release_1_2/$(TOP).lef
PLACE_FILES := $(addprefix flow/,scan_stitch.tcl placement.tcl detail_place.tcl spares.tcl stage_report.tcl)
CTS_FILES := flow/clock_prepare.tcl flow/clock_tree.tcl
GRT_FILES := flow/global_route.tcl
ROUTE_FILES := flow/detail_route.tcl flow/fill.tcl
FINISH_FILES := flow/final_layout.tcl flow/final.tcl flow/picture.tcl
ECO_FILES := flow/eco.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT)) $(LAYOUT_TOOL) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*'
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

# Picture of a DEF: the DEF, the picture, its width in pixels, and 1 to draw the wires
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
		PICTURE_WIDTH=$(3) PICTURE_ROUTES=$(4) openroad -exit -no_init -no_splash flow/picture.tcl
endef

# Copy a finished layout to the files that sign-off reads, check its layers, list the grid's feed points and
# draw it
define final_files
	cp $(1)/final.def $(LAYOUT)/final.def
	cp $(1)/6_final.v $(LAYOUT)/final.v
	cp $(1)/6_final.gds $(LAYOUT)/final.gds
	$(MAKE) --no-print-directory check-layout
	python3 scripts/check_layers.py $(LAYOUT)/final.gds --config $(FLOW_CONFIG)
	python3 scripts/power_sources.py $(LAYOUT)/final.def > $(LAYOUT)/power_sources.toml
	$(call picture,$(1)/6_final.def,$(LAYOUT)/routed.png,800,1)
endef

.PHONY: all platform synth floorplan place cts grt route finish eco report check-floorplan check-layout \
	clock-slew clock-slew-test check-floorplan-test clean
all: finish

# Seven-layer platform
platform: $(PLATFORM)/.done
$(PLATFORM)/.done: tech/make_platform.py
	python3 tech/make_platform.py --out $(PLATFORM)
	touch $@

# Synthesis with the level's defines and core period, with the cells counted by unit
synth: $(SYNTH)/$(TOP).v
$(SYNTH)/$(TOP).v: $(RTL) $(DESIGN_FILE) tools/synth.tcl $(wildcard constraints/*.sdc) $(PLATFORM)/.done
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(SYNTH_COMMAND) $(RTL) 2>&1 | tee $(SYNTH)/synth.log
	test -s $@ && test -s $(SYNTH)/unit_cells.txt
	cat $(SYNTH)/unit_cells.txt

# Floorplan, macros, taps and grid, from a fresh layout folder
floorplan: $(LAYOUT)/floorplan.done
$(LAYOUT)/floorplan.done: $(SYNTH)/$(TOP).v $(FLOORPLAN_FILES)
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Timing-driven global placement with the scan chains stitched on it, repair and legalization, then the checks
# and a picture
place: $(LAYOUT)/place.done
$(LAYOUT)/place.done: $(LAYOUT)/floorplan.done $(PLACE_FILES)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory check-floorplan
	$(call picture,$(RESULTS)/3_3_place_gp.def,$(LAYOUT)/3_3_place_gp.png,1600,0)
	touch $@

# Clock trees and the repair at both corners that follows them
cts: $(LAYOUT)/cts.done
$(LAYOUT)/cts.done: $(LAYOUT)/place.done $(CTS_FILES)
	rm -f $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global route with repair on its wires
grt: $(LAYOUT)/grt.done
$(LAYOUT)/grt.done: $(LAYOUT)/cts.done $(GRT_FILES)
	rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	touch $@

# Detailed route and filler cells
route: $(LAYOUT)/route.done
$(LAYOUT)/route.done: $(LAYOUT)/grt.done $(ROUTE_FILES)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final report, GDS, and the DEF, netlist and GDS that sign-off reads
finish: $(LAYOUT)/finish.done
$(LAYOUT)/finish.done: $(LAYOUT)/route.done $(FINISH_FILES)
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call final_files,$(RESULTS))
	touch $@

# Last repairs on the routed layout, kept apart as a variant of its own
ECO_RESULTS := $(LAYOUT)/results/asap7/$(TOP)/eco
eco: $(LAYOUT)/eco.done
$(LAYOUT)/eco.done: $(LAYOUT)/finish.done $(ECO_FILES)
	rm -rf $(ECO_RESULTS) $(LAYOUT)/logs/asap7/$(TOP)/eco $(LAYOUT)/reports/asap7/$(TOP)/eco $(LAYOUT)/objects/asap7/$(TOP)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(call final_files,$(ECO_RESULTS))
	touch $@

# Slack, area, overflow, violations and run time of every stage so far
report:
	python3 scripts/layout_summary.py $(LAYOUT)/reports/asap7/$(TOP) $(LAYOUT)/logs/asap7/$(TOP)

# Floorplan and scan rules on the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --netlist $(SYNTH)/$(TOP).v $(addprefix --lef ,$(PLATFORM_LEFS))
check-floorplan:
	$(CHECK_FLOORPLAN) $(RESULTS)/3_3_place_gp.def

# The same rules on the final layout, and no signal wire in a reserved M7 band
check-layout:
	$(CHECK_FLOORPLAN) --routed $(LAYOUT)/final.def

# Slew at every pin of the final layout, clock tree included, at the three corners in both modes
clock-slew:
	for mode in func shift; do \
		CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_DEF=$(abspath $(FINAL)/final.def) $(ORFS) run \
			RUN_SCRIPT=$(abspath flow/clock_slew.tcl) RUN_LOG_NAME_STEM=clock_slew_$$mode || exit 1; \
	done

# The clock slew check must fail on a copy of the constraints whose clock-path limit is 20 ps
clock-slew-test:
	mkdir -p $(LAYOUT)/clock_slew_test
	sed 's/set_max_transition -clock_path 60/set_max_transition -clock_path 20/' constraints/common.sdc \
		> $(LAYOUT)/clock_slew_test/common.sdc
	sed 's|constraints/common.sdc|$(abspath $(LAYOUT))/clock_slew_test/common.sdc|' constraints/func.sdc > $(LAYOUT)/clock_slew_test/func.sdc
	if CLOCK_SLEW_MODE=func CLOCK_SLEW_DEF=$(abspath $(FINAL)/final.def) CLOCK_SLEW_SDC=$(abspath $(LAYOUT))/clock_slew_test/func.sdc \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_slew.tcl) RUN_LOG_NAME_STEM=clock_slew_test; then \
		echo "clock-slew-test: a 20 ps limit passed"; exit 1; \
	else \
		echo "clock-slew-test: a 20 ps limit failed, as it must"; \
	fi

# The same check must fail on a damaged copy, with a transpose RAM turned to R180, a pin moved to the
# wrong edge and one M7 band blockage dropped
check-floorplan-test:
	python3 scripts/check_floorplan.py --damage $(LAYOUT)/damaged.def $(RESULTS)/3_3_place_gp.def
	if $(CHECK_FLOORPLAN) $(LAYOUT)/damaged.def; then \
		echo "check-floorplan-test: the damaged layout passed"; exit 1; \
	else \
		echo "check-floorplan-test: the damaged layout failed, as it must"; \
	fi

clean:
	rm -rf $(PLATFORM) $(SYNTH) $(LAYOUT)
FLOORPLAN_DEF := $(RESULTS)/2_1_floorplan.def

include tools/equiv.mk
include release.mk
include checks.mk
include picture.mk
include views.mk
include spares.mk
include study.mk
include latency.mk
include trial.mk
include trial_timing.mk
