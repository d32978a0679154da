# Release 1.2: the write master's stray-response rule, as a metal-only change of the release 1.1 layout

RELEASE_1_2 := $(BUILD)/release-1.2
COPY_1_2 := $(RELEASE_1_2)/src
EQUIV_1_2 := $(RELEASE_1_2)/equiv
PATCHES_1_2 := $(sort $(wildcard eco/1_2/*.patch))

# Sources of release 1.2: a copy of the RTL, the benches and the design description with the patches applied
.PHONY: copy-1.2
copy-1.2: $(COPY_1_2)/.done
$(COPY_1_2)/.done: $(PATCHES_1_2) design.json $(RTL) $(wildcard tb/*.sv tb/unit/* tb/macros/*) scripts/copy_design.py
	rm -rf $(COPY_1_2)
	mkdir -p $(COPY_1_2)
	cp -r design.json rtl tb $(COPY_1_2)/
	for patch in $(PATCHES_1_2); do \
		echo "copy-1.2: applying $$patch"; \
		patch -d $(COPY_1_2) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/copy_design.py $(COPY_1_2)
	touch $@

# Synthesis of the copy, as for release 1.1. The copy is remade whenever a patch changes, so synthesis runs again
# only when its inputs' content changes, and otherwise leaves its netlist and that netlist's date alone.
SYNTH_1_2 := $(RELEASE_1_2)/synth
RTL_1_2 = $(shell python3 -c 'import glob, json; files = [f for p in json.load(open("$(COPY_1_2)/design.json"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')
.PHONY: synth-1.2
synth-1.2: $(SYNTH_1_2)/$(TOP).v
$(SYNTH_1_2)/$(TOP).v: SYNTH := $(SYNTH_1_2)
$(SYNTH_1_2)/$(TOP).v: $(COPY_1_2)/.done tools/synth.tcl $(wildcard constraints/*.sdc) $(PLATFORM)/.done
	inputs=$$(cat $(RTL_1_2) tools/synth.tcl constraints/*.sdc | sha256sum | cut -d' ' -f1); \
	if [ -s $@ ] && [ "$$inputs" = "$$(cat $(SYNTH_1_2)/inputs.sha256 2>/dev/null)" ]; then \
		echo "synth-1.2: the inputs are unchanged (sha256 $$inputs), the netlist is kept"; exit 0; \
	fi; \
	rm -rf $(SYNTH_1_2) && mkdir -p $(SYNTH_1_2) && \
	$(SYNTH_COMMAND) $(RTL_1_2) 2>&1 | tee $(SYNTH_1_2)/synth.log && \
	test -s $@ && test -s $(SYNTH_1_2)/unit_cells.txt && \
	cat $(SYNTH_1_2)/unit_cells.txt && echo "$$inputs" > $(SYNTH_1_2)/inputs.sha256

# Release 1.1's routed layout, rebuilt by make patch on this tree, must be the released one
include eco/1_2/start.mk
.PHONY: start-1.2
start-1.2: $(RELEASE_1_2)/start.done
$(RELEASE_1_2)/start.done: $(PATCH)/patch.done eco/1_2/start.mk
	echo "$(START_1_1_DEF_SHA256)  $(PATCH)/final.def" | sha256sum --check - || \
		{ echo "start-1.2: the rebuilt release 1.1 DEF differs from the release's"; exit 1; }
	mkdir -p $(@D)
	touch $@

# Registers whose next state changes, from the syntheses of release 1.1 and the copy, against the list in eco/1_2
.PHONY: diff-1.2
diff-1.2: $(RELEASE_1_2)/diff/changed.txt
$(RELEASE_1_2)/diff/changed.txt: $(SYNTH)/$(TOP).v $(SYNTH_1_2)/$(TOP).v eco/1_2/changed_registers.txt tools/metal.mk
	rm -rf $(RELEASE_1_2)/diff
	mkdir -p $(RELEASE_1_2)/diff/in
	cp $(SYNTH)/$(TOP).v $(RELEASE_1_2)/diff/in/old.v
	cp $(SYNTH_1_2)/$(TOP).v $(RELEASE_1_2)/diff/in/new.v
	$(DIFF_1_2)
	grep -v '^#' eco/1_2/changed_registers.txt | diff - $@ || \
		{ echo "diff-1.2: the changed registers differ from eco/1_2/changed_registers.txt"; rm -f $@; exit 1; }

# Connections of the spare gates on the release 1.1 layout, then the proof that the result is the patched RTL
METAL := $(RELEASE_1_2)/metal
METAL_RESULTS := $(METAL)/results/asap7/$(TOP)/base
METAL_ORFS = $(ORFS) WORK_HOME=$(abspath $(METAL)) METAL_CONNECTIONS=$(abspath eco/1_2/connections.txt)
.PHONY: metal-edit
metal-edit: $(METAL_RESULTS)/8_1_edit.odb
$(METAL_RESULTS)/8_1_edit.odb: $(RELEASE_1_2)/start.done $(RELEASE_1_2)/diff/changed.txt eco/1_2/connections.txt flow/metal_edit.tcl
	rm -rf $(METAL)
	mkdir -p $(METAL_RESULTS)
	cp $(PATCH_RESULTS)/6_final.odb $(METAL_RESULTS)/8_0_start.odb
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/8_0_start.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_edit.tcl) RUN_LOG_NAME_STEM=8_1_edit


# Route the touched nets on M2 to M4 in a scratch layout where every other net is held as special wiring, because
# the router moves neighbouring wires and the clock trunks of a routed layout; then splice their wiring into the
# edited DEF, which must leave every other net as it was
METAL_SCRATCH := $(METAL)/scratch
.PHONY: metal-route metal
metal-route: $(METAL_RESULTS)/8_2_route.def
$(METAL_RESULTS)/8_2_route.def: $(EQUIV_1_2)/metal.done scripts/def_hold.py scripts/def_splice.py flow/metal_route.tcl
	rm -rf $(METAL_SCRATCH) $@
	mkdir -p $(METAL_SCRATCH)
	python3 scripts/def_hold.py $(addprefix --lef ,$(PATCH_LEFS)) --nets $(METAL_RESULTS)/8_1_touched_nets.txt \
		$(METAL_RESULTS)/8_1_edit.def $(METAL_SCRATCH)/held.def
	METAL_HELD_DEF=$(abspath $(METAL_SCRATCH))/held.def METAL_NETS=$(abspath $(METAL_RESULTS))/8_1_touched_nets.txt \
		METAL_SCRATCH_DEF=$(abspath $(METAL_SCRATCH))/routed.def \
		$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=8_2_route
	python3 scripts/def_splice.py $(addprefix --lef ,$(PATCH_LEFS)) --nets $(METAL_RESULTS)/8_1_touched_nets.txt \
		--held $(METAL_SCRATCH)/held.def --scratch $(METAL_SCRATCH)/routed.def $(METAL_RESULTS)/8_1_edit.def $@

# Read the spliced layout, then the final report, GDS, the files that sign-off reads, the mask layers that differ
# from release 1.1 and a picture
metal: $(METAL)/metal.done
$(METAL)/metal.done: $(METAL_RESULTS)/8_2_route.def flow/metal_finish.tcl scripts/mask_layers.py $(FINISH_FILES)
	rm -f $(METAL_RESULTS)/6_* $(METAL_RESULTS)/final.def $@
	METAL_DEF=$(abspath $<) METAL_SDC=$(abspath $(METAL_RESULTS))/8_0_start.sdc \
		$(METAL_ORFS) run RUN_SCRIPT=$(abspath flow/metal_finish.tcl) RUN_LOG_NAME_STEM=8_3_finish
	$(METAL_ORFS) do-6_report do-gds
	cp $(METAL_RESULTS)/final.def $(METAL)/final.def
	cp $(METAL_RESULTS)/6_final.v $(METAL)/final.v
	cp $(METAL_RESULTS)/6_final.gds $(METAL)/final.gds
	$(CHECK_FLOORPLAN) --routed $(METAL)/final.def
	python3 scripts/check_layers.py $(METAL)/final.gds
	python3 scripts/power_sources.py $(METAL)/final.def > $(METAL)/power_sources.toml
	python3 scripts/mask_layers.py $(PATCH)/final.gds $(METAL)/final.gds --names $(PLATFORM)/KLayout/asap7.lyt \
		| tee $(METAL)/mask_layers.txt
	$(call picture,$(METAL_RESULTS)/6_final.def,$(METAL)/routed.png,800,1)
	touch $@
