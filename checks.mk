# Checks: the landing set and the sign-off set

SIGNOFF_OUT := $(LEVEL_BUILD)/signoff
SIGNOFF_JOBS ?= 8
PLACED_DEF := $(RESULTS)/3_3_place_gp.def

.PHONY: check check-level check-function check-model check-units check-units-2160p30 check-early signoff signoff-level

# Landing checks of each level. The derivative runs its whole set, with its mutants, coverage and placement. The
# three-pipeline level runs its bench, the proof that its RTL equals the latest release's and the early check of its
# synthesized netlist, and leaves its mutants, coverage and placement to make signoff.
ifeq ($(LEVEL),2160p30)
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
LEVEL_CHECKS := check-function place check-floorplan check-floorplan-test equiv equiv-test check-early
EARLY_GOAL := place
EARLY_INPUT := $(PLACED_DEF)
else
FUNCTION_CHECKS := lock,design,bench
LEVEL_CHECKS := check-function equiv-release equiv-release-test check-early
EARLY_GOAL := synth
EARLY_INPUT := $(SYNTH)/$(TOP).v
endif

# Landing checks, as CI runs them
check: check-model check-units check-units-2160p30
	$(MAKE) --no-print-directory LEVEL=2_1 check-level
	$(MAKE) --no-print-directory LEVEL=2160p30 check-level
	@echo "check: every landing check passed"

check-level: $(LEVEL_CHECKS)
	@echo "check-level: every landing check of $(PRODUCT) passed"

# Sign-off checks of the level's bench and design description, and of the lock
check-function: platform
	signoff run $(PRODUCT_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# Reference model self-checks
check-model:
	python3 model/check_model.py

# Unit benches of the RTL authors
check-units:
	FFT_SCRATCH=$(abspath $(BUILD))/unit/fft bash tb/unit/run_fft.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/peaks bash tb/unit/run_peaks.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/fusion bash tb/unit/run_fusion.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/control bash tb/unit/run_control.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/refine bash tb/unit/run_refine.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/refine_mutants bash tb/unit/run_refine_mutants.sh
	rm -rf $(BUILD)/unit/write_master_1_1 && mkdir -p $(BUILD)/unit/write_master_1_1/rtl
	cp rtl/axi_write_master.sv $(BUILD)/unit/write_master_1_1/rtl/
	patch -d $(BUILD)/unit/write_master_1_1 -p1 --no-backup-if-mismatch < tb/unit/faults/stray_rule_1_1.patch
	BUILD_DIR=$(abspath $(BUILD))/unit/write_master \
		RELEASE_1_1_RTL=$(abspath $(BUILD))/unit/write_master_1_1/rtl/axi_write_master.sv bash tb/unit/run_write_master.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/write_mutants JOBS=8 \
		RELEASE_1_1_RTL=$(abspath $(BUILD))/unit/write_master_1_1/rtl/axi_write_master.sv bash tb/unit/run_write_mutants.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/sequencer bash tb/unit/run_sequencer.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/ram_wrappers bash tb/unit/run_ram_wrappers.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/ram_mutants JOBS=4 bash tb/unit/run_ram_mutants.sh

# Mutants of the units that release 2.0 changed, each against its unit bench, which make signoff runs too
.PHONY: check-unit-mutants
check-unit-mutants:
	BUILD_DIR=$(abspath $(BUILD))/unit/fft_mutants JOBS=8 bash tb/unit/run_fft_mutants.sh
	BUILD_DIR=$(abspath $(BUILD))/unit/mutants_candidate_test JOBS=8 bash tb/unit/run_unit_mutants.sh candidate_test
	BUILD_DIR=$(abspath $(BUILD))/unit/mutants_window_sequencer JOBS=8 bash tb/unit/run_unit_mutants.sh window_sequencer

# Unit benches of the derivative: the window sequencer, window function, FFT pipeline and top-level smoke benches
# again with SRU_PIPELINES=2, and the spectrum buffer's bench. The sequencer's and spectrum buffer's mutants with
# two pipelines join the unit mutants.
.PHONY: check-unit-mutants-2160p30
check-unit-mutants: check-unit-mutants-2160p30

check-units-2160p30:
	FFT_SCRATCH=$(abspath $(BUILD))/unit/fft_2 bash tb/unit/run_fft.sh 2
	BUILD_DIR=$(abspath $(BUILD))/unit/control_2 bash tb/unit/run_control.sh 2
	BUILD_DIR=$(abspath $(BUILD))/unit/sequencer_2 bash tb/unit/run_sequencer.sh 2
	BUILD_DIR=$(abspath $(BUILD))/unit/spectrum bash tb/unit/run_spectrum.sh

check-unit-mutants-2160p30:
	BUILD_DIR=$(abspath $(BUILD))/unit/mutants_window_sequencer_2 JOBS=8 PIPELINES=2 \
		bash tb/unit/run_unit_mutants.sh window_sequencer
	BUILD_DIR=$(abspath $(BUILD))/unit/mutants_spectrum_buffer JOBS=8 PIPELINES=2 \
		bash tb/unit/run_unit_mutants.sh spectrum_buffer

# Top-level testbench of the derivative with the pass and spectrum RAM monitors bound in (about 90 s), and the
# damaged bench, sequencer and spectrum buffer copies that the monitors must fail (about 80 s and 60 s)
.PHONY: check-bench-reset check-bench-reset-test check-spectrum-ram-test
check: check-bench-reset check-bench-reset-test check-spectrum-ram-test

check-bench-reset:
	BUILD_DIR=$(abspath $(BUILD))/bench_monitor JOBS=4 bash tb/run_window_monitor.sh check

check-bench-reset-test:
	BUILD_DIR=$(abspath $(BUILD))/bench_monitor JOBS=4 bash tb/run_window_monitor.sh reset-test

check-spectrum-ram-test:
	BUILD_DIR=$(abspath $(BUILD))/bench_monitor JOBS=4 bash tb/run_window_monitor.sh spectrum-test

# Estimator study of the refinement, about nine minutes from an empty cache
.PHONY: refine-study
refine-study:
	python3 model/refine_study.py --work $(abspath $(BUILD))/refine_study --out doc/generated/refine_study.rst --jobs 4

# Constraints of the level, and the taps where it is placed
check-early: $(EARLY_GOAL)
	signoff run $(PRODUCT_CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Sign-off of this tree: for each level the layout to GDS with its ECO and the hand-off views, the sign-off command,
# then the project's own checks, the view checks and the top-level trial of the views, and the unit mutants once. make signoff signs off both levels,
# and make signoff LEVEL=2_1 or LEVEL=2160p30 one of them. An older release is signed off in its worktree by its
# own commit's make signoff, once its layout has been rebuilt and checked against the released final DEF.
OWN := $(LEVEL_BUILD)/checks
.PHONY: own-checks own-checks-test power-sources-current
# A release run adds --record --release here
SIGNOFF_FLAGS ?=

# Both levels unless LEVEL is given from outside, on the command line or in the environment, as a release's
# worktree is given it
SIGNOFF_LEVELS := $(if $(filter file,$(origin LEVEL)),2_1 2160p30,$(LEVEL))

# Feed points, layout run and checks of committed tables of each level. The derivative's tables go to a folder of
# their own, with the outline held to its flow settings. Its outline differs from the 1080p grades' by design, so
# the comparison with release 1.2's abstract (views-compare) is not among its checks.
ifeq ($(LEVEL),2_1)
POWER_SOURCES := signoff/power_sources.toml
# Run 32's layout, the final one of release 2.1.2
LAYOUT_RUN ?= 32
PRODUCT_CHECKS := views-compare views-compare-test integration-tables-current spare-table-current
INTEGRATION_DIR := doc/generated
INTEGRATION_ARGS :=
INTEGRATION_SKIP := -x refine_study.rst -x spares.rst -x 2160p30
else
POWER_SOURCES := signoff/power_sources_$(LEVEL).toml
# Run 32's layout, the final one of release 3.0.2
LAYOUT_RUN ?= 32
PRODUCT_CHECKS := integration-tables-current
INTEGRATION_DIR := doc/generated/$(LEVEL)
INTEGRATION_ARGS := --config $(FLOW_CONFIG) --sources $(POWER_SOURCES) --outline
INTEGRATION_SKIP :=
endif

# Both levels, or an older release in its worktree
ifeq ($(RELEASE),)
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-unit-mutants || status=1; \
	exit $$status
else
signoff: release-layout
	$(RELEASE_MAKE) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=$$?; \
	if [ "$(RELEASE)" = 1.2 ]; then $(MAKE) --no-print-directory views-reference; fi && exit $${status:-0}
endif

# The own checks, the view checks and the top-level trial each run whatever the verdict of the others, and of the
# sign-off, which a file keeps. The sign-off has a line of its own because make -n runs every line that calls make.
signoff-level: $(FINAL_DONE) power-sources-current views
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/$(PRODUCT).failed
	signoff run $(PRODUCT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(PRODUCT) || \
		touch $(SIGNOFF_OUT)/$(PRODUCT).failed
	status=0; \
	$(MAKE) --no-print-directory -k own-checks own-checks-test integration-tables-test spare-table-test $(PRODUCT_CHECKS) || \
		{ echo "signoff-level: an own check of $(PRODUCT) failed"; status=1; }; \
	$(MAKE) --no-print-directory -k check-views check-views-test || { echo "signoff-level: a view check of $(PRODUCT) failed"; status=1; }; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k clock-arrival-current clock-arrival-current-test trial trial-test || \
		{ echo "signoff-level: the top-level trial of $(PRODUCT) failed"; status=1; }; \
	echo "signoff-level: the top-level trial of $(PRODUCT) and its damaged cases took $$(( $$(date +%s) - start )) s"; \
	test ! -e $(SIGNOFF_OUT)/$(PRODUCT).failed || { echo "signoff-level: the sign-off of $(PRODUCT) failed"; status=1; }; \
	exit $$status

# The committed feed points must be the final layout's
power-sources-current: $(FINAL_DONE)
	cmp $(POWER_SOURCES) $(FINAL)/power_sources.toml || \
		{ echo "power-sources-current: $(POWER_SOURCES) differs from the final layout's feed points"; exit 1; }

# Checks that the sign-off command does not make
own-checks:
	python3 scripts/check_layers.py $(FINAL)/final.gds --config $(FLOW_CONFIG)
	python3 scripts/check_targets.py --level $(PRODUCT) $(FINAL)/final.def --floorplan $(FLOORPLAN_DEF) --netlist $(SYNTH)/$(TOP).v
	python3 scripts/scan_shift_sim.py $(FINAL)/final.v --work $(OWN)/scan_shift
	python3 scripts/four_state_check.py --design $(DESIGN_FILE) --netlist $(SYNTH)/$(TOP).v --work $(OWN)/four_state
	$(MAKE) --no-print-directory clock-slew

# Each own check must fail on a damaged input
own-checks-test:
	mkdir -p $(OWN)
	python3 scripts/check_layers.py $(FINAL)/final.gds --config $(FLOW_CONFIG) --damage $(OWN)/bad.gds
	! python3 scripts/check_layers.py $(OWN)/bad.gds --config $(FLOW_CONFIG)
	python3 scripts/check_targets.py --level $(PRODUCT) $(FINAL)/final.def --floorplan $(FLOORPLAN_DEF) --netlist $(SYNTH)/$(TOP).v \
		--damage $(OWN)/targets_bad
	! python3 scripts/check_targets.py --level $(PRODUCT) $(OWN)/targets_bad/final.def --floorplan $(OWN)/targets_bad/floorplan.def --netlist $(SYNTH)/$(TOP).v
	python3 scripts/scan_shift_sim.py $(FINAL)/final.v --work $(OWN)/scan_shift_bad --damage $(OWN)/scan_bad.v
	! python3 scripts/scan_shift_sim.py $(OWN)/scan_bad.v --work $(OWN)/scan_shift_bad
	python3 scripts/four_state_check.py --design $(DESIGN_FILE) --work $(OWN)/four_state_bad --damage $(OWN)/rtl_bad
	! python3 scripts/four_state_check.py --design $(DESIGN_FILE) --work $(OWN)/four_state_bad --rtl $(OWN)/rtl_bad
	python3 scripts/four_state_check.py --design $(DESIGN_FILE) --work $(OWN)/four_state_gate_bad --damage $(OWN)/rtl_gate_bad \
		--kind gate
	! python3 scripts/four_state_check.py --design $(DESIGN_FILE) --work $(OWN)/four_state_gate_bad --rtl $(OWN)/rtl_gate_bad | \
		tee $(OWN)/four_state_gate_bad.log
	grep -q "four_state: clock gate enable of" $(OWN)/four_state_gate_bad.log
	$(MAKE) --no-print-directory clock-slew-test
	@echo "own-checks-test: every own check failed on its damaged input"

# The derivative's final layout is held to the floorplan check's rules once more, and the damaged copy that the
# check writes of it must fail them with a verdict rather than a crash
.PHONY: check-layout-test
ifeq ($(LEVEL),2160p30)
own-checks: check-layout
own-checks-test: check-layout-test
endif

check-layout-test:
	mkdir -p $(OWN)
	python3 scripts/check_floorplan.py --damage $(OWN)/layout_bad.def $(FINAL)/final.def
	status=0; $(CHECK_FLOORPLAN) --routed $(OWN)/layout_bad.def > $(OWN)/layout_bad.log 2>&1 || status=$$?; \
	grep '^FAIL' $(OWN)/layout_bad.log || true; \
	if [ $$status -eq 1 ] && grep -q '^check_floorplan: [0-9]* failed' $(OWN)/layout_bad.log; then \
		echo "check-layout-test: the damaged final layout failed, as it must"; \
	else \
		echo "check-layout-test: the damaged final layout did not fail its checks (exit $$status)"; exit 1; \
	fi

# Layout tables of the integration notes, and a check that the committed ones are the final layout's
INTEGRATION_TABLES = $(strip python3 scripts/integration_tables.py $(FINAL)/final.def --run $(LAYOUT_RUN) $(INTEGRATION_ARGS))
.PHONY: integration-tables integration-tables-current integration-tables-test
integration-tables: $(FINAL_DONE)
	$(INTEGRATION_TABLES) --out $(INTEGRATION_DIR)

integration-tables-current: $(FINAL_DONE)
	rm -rf $(OWN)/generated
	$(INTEGRATION_TABLES) --out $(OWN)/generated
	diff -r $(strip $(INTEGRATION_SKIP) $(INTEGRATION_DIR)) $(OWN)/generated || \
		{ echo "integration-tables-current: $(INTEGRATION_DIR) differs from the final layout's tables"; exit 1; }

# The table generator must refuse a damaged layout
integration-tables-test: $(FINAL_DONE)
	python3 scripts/integration_tables.py $(FINAL)/final.def --damage $(OWN)/integration_bad.def
	! $(strip python3 scripts/integration_tables.py $(OWN)/integration_bad.def --run $(LAYOUT_RUN) $(INTEGRATION_ARGS)) --out $(OWN)/generated_bad
