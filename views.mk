# Hand-off views of the block and their checks

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := $(addprefix flow/,views.tcl views_sdc.tcl views_lib.tcl views_corners.tcl)
VIEW_RUN = VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_ODB=$(abspath $(FINAL_ODB)) \
	$(ORFS) NUM_CORES=4 LOG_DIR=$(abspath $(VIEWS))/logs run

.PHONY: views check-views check-views-test

# GDS, abstract, netlists and parasitics, then the constraints of each mode and a timing model of each corner,
# every model in a session of its own
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(FINAL_DONE) $(VIEW_SCRIPTS) $(wildcard constraints/*.sdc)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work $(VIEWS)/logs
	cp $(FINAL)/final.gds $(VIEWS)/$(TOP).gds
	$(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views
	for mode in $(VIEW_MODES); do \
		VIEWS_MODE=$$mode $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_lib.tcl) RUN_LOG_NAME_STEM=views_lib_$$corner || exit 1; \
	done
	ls -l $(VIEWS)
	touch $@

# Port timing at SS and FF, flat on the final netlist with its parasitics or through the timing model, in the
# open timer
VIEW_CHECK := $(VIEWS)/check
STA ?= $(shell command -v sta)
VIEW_TIMING = VIEWS_DIR=$(abspath $(VIEWS)) $(ORFS) OPENROAD_EXE=$(STA) NUM_CORES=4 LOG_DIR=$(abspath $(VIEW_CHECK)) run \
	RUN_SCRIPT=$(abspath flow/view_timing.tcl)
$(VIEW_CHECK)/%.txt: $(VIEWS)/views.done flow/view_timing.tcl flow/views_corners.tcl
	mkdir -p $(@D)
	VIEW_TIMING_CORNER=$(word 1,$(subst _, ,$*)) VIEW_TIMING_SIDE=$(word 2,$(subst _, ,$*)) \
		VIEW_TIMING_LIB=$(abspath $(VIEWS))/$(TOP)_$(word 1,$(subst _, ,$*)).lib VIEW_TIMING_OUT=$(abspath $@) \
		$(VIEW_TIMING) RUN_LOG_NAME_STEM=view_timing_$*

# Files, abstract against the final DEF, models against the ports, standalone constraints, and the models'
# timing against the flat timing
CHECK_VIEWS = python3 scripts/check_views.py --def $(FINAL)/final.def --gds $(FINAL)/final.gds --config flow/config.mk \
	--signoff signoff/settings.toml
VIEW_TIMES := $(foreach corner,SS FF,$(VIEW_CHECK)/$(corner)_flat.txt $(VIEW_CHECK)/$(corner)_model.txt)
check-views: $(VIEW_TIMES)
	$(CHECK_VIEWS) --views $(VIEWS) --timing $(VIEW_CHECK)

# Each view check must fail on a damaged copy: a pin moved to another edge, a blockage in a reserved band, a
# setup arc 30 ps short at SS, a dropped arc, a sourced file, and a missing and a cut view
VIEW_DAMAGED := $(VIEWS)/damaged
check-views-test: $(VIEW_CHECK)/SS_flat.txt
	python3 scripts/check_views.py --views $(VIEWS) --def $(FINAL)/final.def --damage $(VIEW_DAMAGED)
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_edge --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_band --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lib_arc --only liberty
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/sdc_source --only sdc
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/files_missing --only files
	mkdir -p $(VIEW_DAMAGED)/timing
	ln -sf $(abspath $(VIEW_CHECK))/SS_flat.txt $(VIEW_DAMAGED)/timing/SS_flat.txt
	VIEW_TIMING_CORNER=SS VIEW_TIMING_SIDE=model VIEW_TIMING_LIB=$(abspath $(VIEW_DAMAGED))/lib_shift/$(TOP)_SS.lib \
		VIEW_TIMING_OUT=$(abspath $(VIEW_DAMAGED))/timing/SS_model.txt $(VIEW_TIMING) RUN_LOG_NAME_STEM=view_timing_damaged
	! $(CHECK_VIEWS) --views $(VIEWS) --timing $(VIEW_DAMAGED)/timing --corners SS --only timing
	@echo "check-views-test: every view check failed on its damaged copy"

# Views of this release against release 1.1's, which make writes in a folder of their own. A metal-only change
# must leave the abstract's pins and obstructions as they were; the other views are listed with what differs.
VIEWS_1_1 := $(BUILD)/views-1.1
.PHONY: views-compare views-compare-test
views-compare: $(VIEWS)/views.done
	$(MAKE) --no-print-directory views RELEASE=1.1
	python3 scripts/compare_views.py $(VIEWS_1_1) $(VIEWS)

# The comparison must fail on a copy of the abstract with one pin shape widened by 54 nm
views-compare-test: $(VIEWS)/views.done
	rm -rf $(VIEW_DAMAGED)/compare
	mkdir -p $(VIEW_DAMAGED)/compare
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_func.sdc $(VIEW_DAMAGED)/compare/
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
		text = re.sub(r"RECT  ([0-9.]+) ", lambda m: f"RECT  {float(m.group(1)) - 0.054:.3f} ", text, count=1); \
		open(path, "w").write(text)' $(VIEW_DAMAGED)/compare/$(TOP).lef
	! python3 scripts/compare_views.py $(VIEWS) $(VIEW_DAMAGED)/compare
	@echo "views-compare-test: the damaged abstract failed, as it must"
