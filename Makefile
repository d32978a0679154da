# Tuxford-SRU implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := tuxford_sru
BUILD := build
PLATFORM := $(BUILD)/platform/asap7
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
RESULTS := $(LAYOUT)/results/asap7/$(TOP)/base
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Sources from design.json, else the package first and then the rest of rtl/
ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import glob, json; files = [f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')
else
RTL := rtl/sru_pkg.sv $(filter-out rtl/sru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_FILES := flow/config.mk $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(LAYOUT)) $(LAYOUT_TOOL) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*'
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: all platform synth floorplan place check-floorplan check-floorplan-test clean
all: place

# Seven-layer platform
platform: $(PLATFORM)/.done
$(PLATFORM)/.done: tech/make_platform.py
	python3 tech/make_platform.py --out $(PLATFORM)
	touch $@

# Synthesis, with the cells counted by unit
synth: $(SYNTH)/$(TOP).v
$(SYNTH)/$(TOP).v: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(PLATFORM)/.done
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(SYNTH_COMMAND) $(RTL) 2>&1 | tee $(SYNTH)/synth.log
	test -s $@ && test -s $(SYNTH)/unit_cells.txt
	cat $(SYNTH)/unit_cells.txt

# Floorplan, macros, taps and grid, from a fresh layout folder
floorplan: $(LAYOUT)/floorplan.done
$(LAYOUT)/floorplan.done: $(SYNTH)/$(TOP).v $(FLOW_FILES)
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Scan stitching and timing-driven global placement, then the checks and a picture
place: $(LAYOUT)/place.done
$(LAYOUT)/place.done: $(LAYOUT)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PLATFORM_LEFS)" PICTURE_DEF=$(RESULTS)/3_3_place_gp.def \
		PICTURE_PNG=$(LAYOUT)/3_3_place_gp.png openroad -exit -no_init -no_splash flow/picture.tcl
	touch $@

# Floorplan and scan rules on the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --netlist $(SYNTH)/$(TOP).v $(addprefix --lef ,$(PLATFORM_LEFS))
check-floorplan:
	$(CHECK_FLOORPLAN) $(RESULTS)/3_3_place_gp.def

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
