# Hand-off views of the block and their checks

VIEWS ?= $(LEVEL_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := $(addprefix flow/,views.tcl views_sdc.tcl views_lib.tcl views_corners.tcl)
VIEW_RUN = VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_ODB=$(abspath $(FINAL_ODB)) \
	$(ORFS) NUM_CORES=4 LOG_DIR=$(abspath $(VIEWS))/logs run

.PHONY: views check-views check-views-test

# GDS, abstract, netlists and parasitics, then the constraints of each mode and a timing model of each mode and
# corner, every model in a session of its own
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(FINAL_DONE) $(VIEW_SCRIPTS) $(wildcard constraints/*.sdc)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work $(VIEWS)/logs
	cp $(FINAL)/final.gds $(VIEWS)/$(TOP).gds
	$(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views
	for mode in $(VIEW_MODES); do \
		VIEWS_MODE=$$mode $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views_lib.tcl) \
				RUN_LOG_NAME_STEM=views_lib_$${mode}_$$corner || exit 1; \
		done; \
	done
	ls -l $(VIEWS)
	touch $@

# Port timing of each mode at SS and FF, flat on the final netlist with its parasitics or through the timing
# model, in the open timer. A file is named by mode, corner and side (func_SS_flat.txt).
VIEW_CHECK := $(VIEWS)/check
STA ?= $(shell command -v sta)
VIEW_TIMING = VIEWS_DIR=$(abspath $(VIEWS)) $(ORFS) OPENROAD_EXE=$(STA) NUM_CORES=4 LOG_DIR=$(abspath $(VIEW_CHECK)) run \
	RUN_SCRIPT=$(abspath flow/view_timing.tcl)
view_model = $(abspath $(VIEWS))/$(TOP)_$(if $(filter shift,$(1)),shift_)$(2).lib
$(VIEW_CHECK)/%.txt: $(VIEWS)/views.done flow/view_timing.tcl flow/views_corners.tcl
	mkdir -p $(@D)
	VIEW_TIMING_MODE=$(word 1,$(subst _, ,$*)) VIEW_TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_TIMING_SIDE=$(word 3,$(subst _, ,$*)) \
		VIEW_TIMING_LIB=$(call view_model,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		VIEW_TIMING_OUT=$(abspath $@) $(VIEW_TIMING) RUN_LOG_NAME_STEM=view_timing_$*

# Files, abstract against the final DEF, models against the ports, standalone constraints, and the models'
# timing against the flat timing
CHECK_VIEWS = python3 scripts/check_views.py --def $(FINAL)/final.def --gds $(FINAL)/final.gds --config $(FLOW_CONFIG) \
	--tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--signoff signoff/settings.toml
VIEW_TIMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(foreach side,flat model,\
	$(VIEW_CHECK)/$(mode)_$(corner)_$(side).txt)))
check-views: $(VIEW_TIMES)
	$(CHECK_VIEWS) --views $(VIEWS) --timing $(VIEW_CHECK)

# Each view check must fail on a damaged copy: a pin moved to another edge, a blockage in a reserved band, an M7
# strip that leaves block shapes bare, an M7 strip up to a band edge, a setup arc 30 ps short at SS in each mode,
# which must fail at its own port, a dropped arc in each mode, a minimum period past the clock's, a sourced file, a
# core clock 100 ps short, and a missing and a cut view
VIEW_DAMAGED := $(VIEWS)/damaged
check-views-test: $(VIEW_CHECK)/func_SS_flat.txt $(VIEW_CHECK)/shift_SS_flat.txt
	$(CHECK_VIEWS) --views $(VIEWS) --damage $(VIEW_DAMAGED)
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_edge --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_band --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_cover --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lef_spacing --only lef
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lib_arc --only liberty
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lib_shift_arc --only liberty
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/lib_period --only liberty
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/sdc_source --only sdc
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/sdc_period --only sdc
	! $(CHECK_VIEWS) --views $(VIEW_DAMAGED)/files_missing --only files
	for mode in $(VIEW_MODES); do \
		model=$(TOP)_SS.lib; [ $$mode = func ] || model=$(TOP)_$${mode}_SS.lib; \
		rm -rf $(VIEW_DAMAGED)/timing_$$mode && mkdir -p $(VIEW_DAMAGED)/timing_$$mode && \
		ln -s $(abspath $(VIEW_CHECK))/$${mode}_SS_flat.txt $(VIEW_DAMAGED)/timing_$$mode/$${mode}_SS_flat.txt && \
		VIEW_TIMING_MODE=$$mode VIEW_TIMING_CORNER=SS VIEW_TIMING_SIDE=model \
			VIEW_TIMING_LIB=$(abspath $(VIEW_DAMAGED))/lib_setup/$$model \
			VIEW_TIMING_OUT=$(abspath $(VIEW_DAMAGED))/timing_$$mode/$${mode}_SS_model.txt $(VIEW_TIMING) \
			RUN_LOG_NAME_STEM=view_timing_damaged_$$mode || exit 1; \
		! $(CHECK_VIEWS) --views $(VIEWS) --timing $(VIEW_DAMAGED)/timing_$$mode --modes $$mode --corners SS \
			--only timing > $(VIEW_DAMAGED)/timing_$$mode.log || exit 1; \
		port=desc_valid; [ $$mode = func ] || port='scan_in\[0\]'; \
		grep "^FAIL: $$mode SS [a-z_]* $$port setup" $(VIEW_DAMAGED)/timing_$$mode.log || exit 1; \
	done
	@echo "check-views-test: every view check failed on its damaged copy"

# Views of this grade against release 1.2's abstract, which is committed. The other grade must drop into the same
# place, so the abstract's pins, supply pins included, and the outline must be the same; obstructions, constraints,
# timing models, netlists and parasitics differ by design. The comparison holds for the 1080p grades only: the
# 2160p30 derivative has an outline and pin positions of its own.
VIEWS_1_2_LEF := views/release_1_2/$(TOP).lef
.PHONY: views-compare views-compare-test views-reference views-compare-level
views-compare-level:
	test "$(LEVEL)" = 2_1 || { echo "views-compare: $(PRODUCT) has its own outline, so release 1.2's abstract does not apply"; exit 1; }

views-compare: views-compare-level $(VIEWS)/views.done
	python3 scripts/compare_views.py --grade $(VIEWS_1_2_LEF) $(VIEWS)

# The comparison must fail on a copy of the abstract with one signal pin shape widened by 54 nm, and on one with a
# supply pin shape moved by one M7 track
views-compare-test: views-compare-level $(VIEWS)/views.done
	rm -rf $(VIEW_DAMAGED)/compare_signal $(VIEW_DAMAGED)/compare_supply
	mkdir -p $(VIEW_DAMAGED)/compare_signal $(VIEW_DAMAGED)/compare_supply
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		start = text.index("USE SIGNAL"); head, tail = text[:start], text[start:]; \
		tail = re.sub(r"RECT  ([0-9.]+) ", lambda m: f"RECT  {float(m.group(1)) - 0.054:.3f} ", tail, count=1); \
		open(sys.argv[2], "w").write(head + tail)' $(VIEWS)/$(TOP).lef $(VIEW_DAMAGED)/compare_signal/$(TOP).lef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		start = text.index("USE POWER"); head, tail = text[:start], text[start:]; \
		tail = re.sub(r"RECT  ([0-9.]+) ", lambda m: f"RECT  {float(m.group(1)) + 0.064:.3f} ", tail, count=1); \
		open(sys.argv[2], "w").write(head + tail)' $(VIEWS)/$(TOP).lef $(VIEW_DAMAGED)/compare_supply/$(TOP).lef
	! python3 scripts/compare_views.py --grade $(VIEWS_1_2_LEF) $(VIEW_DAMAGED)/compare_signal
	! python3 scripts/compare_views.py --grade $(VIEWS_1_2_LEF) $(VIEW_DAMAGED)/compare_supply
	@echo "views-compare-test: both damaged abstracts failed, as they must"
