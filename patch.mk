# Release 1.1: the refinement patch and spare gates on the routed release 1.0 layout

include eco/start.mk

# Release 1.0's routed layout, rebuilt from the release commit's tree in a folder of its own
START := $(BUILD)/release-1.0
START_TREE := $(START)/tree
START_RESULTS := $(START_TREE)/build/layout/results/asap7/$(TOP)/eco
START_SYNTH := $(START_TREE)/build/synth/$(TOP).v

.PHONY: start patch-diff patch-place patch-route patch
start: $(START)/start.done
$(START)/start.done: eco/start.mk
	git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || \
		{ echo "start: commit $(START_COMMIT) of release 1.0 is not in this clone's history; clone with full history"; exit 1; }
	rm -rf $(START)
	mkdir -p $(START_TREE)
	git archive $(START_COMMIT) | tar -x -C $(START_TREE)
	$(MAKE) -C $(START_TREE) eco
	echo "$(START_DEF_SHA256)  $(START_TREE)/build/layout/final.def" | sha256sum --check - || \
		{ echo "start: the rebuilt release 1.0 DEF differs from the release's"; exit 1; }
	touch $@

# Registers whose next state changed, found by comparing the release's and the new synthesis, and the patch
# that turns the one into the other, proved on the netlists before it touches the layout
PATCH := $(BUILD)/patch
PATCH_RESULTS := $(PATCH)/results/asap7/$(TOP)/base
PATCH_NETLIST ?= $(SYNTH)/$(TOP).v
PATCH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
patch-diff: $(PATCH)/diff/patch.tcl
$(PATCH)/diff/patch.tcl: $(START)/start.done $(PLATFORM)/.done $(PATCH_NETLIST) scripts/eco_cones.py tools/patch.mk
	rm -rf $(PATCH)/diff
	mkdir -p $(PATCH)/diff/in
	cp $(START_SYNTH) $(PATCH)/diff/in/old.v
	cp $(PATCH_NETLIST) $(PATCH)/diff/in/new.v
	$(PATCH_DIFF)
	python3 scripts/eco_cones.py --old $(PATCH)/diff/in/old.v --new $(PATCH)/diff/in/new.v \
		$(addprefix --lef ,$(PATCH_LEFS)) --changed $(PATCH)/diff/changed.txt --expect 'u_peak_refine\..*' \
		--tcl $(PATCH)/diff/patch.new.tcl --patched $(PATCH)/diff/in/patched.v --report $(PATCH)/diff/cones.txt
	$(PATCH_PROOF)
	mv $(PATCH)/diff/patch.new.tcl $@

# The patch and the spares, placed and legalized with every other cell locked, then routed
PATCH_ORFS = $(ORFS) WORK_HOME=$(abspath $(PATCH)) ECO_PATCH=$(abspath $(PATCH)/diff/patch.tcl)
patch-place: $(PATCH)/place.done
$(PATCH)/place.done: $(PATCH)/diff/patch.tcl flow/eco_place.tcl flow/spares.tcl flow/stage_report.tcl
	rm -rf $(PATCH)/results $(PATCH)/logs $(PATCH)/reports $(PATCH)/objects $(PATCH)/*.done
	mkdir -p $(PATCH_RESULTS)
	cp $(START_RESULTS)/6_final.odb $(PATCH_RESULTS)/7_0_start.odb
	cp $(START_RESULTS)/6_final.sdc $(PATCH_RESULTS)/7_0_start.sdc
	$(PATCH_ORFS) run RUN_SCRIPT=$(abspath flow/eco_place.tcl) RUN_LOG_NAME_STEM=7_1_place
	touch $@

patch-route: $(PATCH)/route.done
$(PATCH)/route.done: $(PATCH)/place.done flow/eco_route.tcl
	rm -f $(PATCH_RESULTS)/6_* $(PATCH_RESULTS)/7_2_*
	$(PATCH_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=7_2_route
	touch $@

# Final report, GDS, and the files that sign-off reads
patch: $(PATCH)/patch.done
$(PATCH)/patch.done: $(PATCH)/route.done $(FINISH_FILES)
	$(PATCH_ORFS) do-6_report do-gds
	cp $(PATCH_RESULTS)/final.def $(PATCH)/final.def
	cp $(PATCH_RESULTS)/6_final.v $(PATCH)/final.v
	cp $(PATCH_RESULTS)/6_final.gds $(PATCH)/final.gds
	$(CHECK_FLOORPLAN) --routed $(PATCH)/final.def
	python3 scripts/check_layers.py $(PATCH)/final.gds
	python3 scripts/power_sources.py $(PATCH)/final.def > $(PATCH)/power_sources.toml
	$(call picture,$(PATCH_RESULTS)/6_final.def,$(PATCH)/routed.png,800,1)
	touch $@

# The release 1.1 layout is the product that sign-off, the views and the own checks read
PRODUCT := $(TOP)_1_1
PRODUCT_CONFIG := signoff/$(PRODUCT).toml
FINAL := $(PATCH)
FINAL_DONE := $(PATCH)/patch.done
FINAL_ODB := $(PATCH_RESULTS)/6_final.odb
FLOORPLAN_DEF := $(START_TREE)/build/layout/results/asap7/$(TOP)/base/2_1_floorplan.def
