# Top-level trial of the timing models, and the clock arrival tables that it reads

TIMING_TRIAL := $(LEVEL_BUILD)/trial_timing
TIMING_VIEWS = $(TRIAL_VIEWS)
TIMING_THREADS ?= 3
TRIAL_CORNERS := SS FF
TRIAL_MODES := func shift
ARRIVAL_TABLE := $(INTEGRATION_DIR)/clock_arrival.rst
ARRIVAL_CORNERS := SS TT FF
TRIAL_STA = DESIGN_NAME=$(TOP) $(ORFS) OPENROAD_EXE=$(STA) NUM_CORES=$(TIMING_THREADS) run

# The arrival table sits beside the layout tables but comes from the views, so their check leaves it to ours
INTEGRATION_SKIP += -x clock_arrival.rst

.PHONY: clock-arrival-tables clock-arrival-current clock-arrival-current-test trial-timing trial-timing-test FORCE

# Mean clock arrival of each corner, each in a timer session of its own, on the level's views
ARRIVALS := $(foreach corner,$(ARRIVAL_CORNERS),$(TIMING_TRIAL)/arrival/$(corner).txt)
$(TIMING_TRIAL)/arrival/%.txt: $(VIEWS)/views.done flow/clock_arrival.tcl flow/views_corners.tcl
	mkdir -p $(@D)
	ARRIVAL_CORNER=$* ARRIVAL_OUT=$(abspath $@) VIEWS_DIR=$(abspath $(VIEWS)) $(TRIAL_STA) LOG_DIR=$(abspath $(@D)) \
		RUN_SCRIPT=$(abspath flow/clock_arrival.tcl) RUN_LOG_NAME_STEM=clock_arrival_$*

CLOCK_ARRIVAL = python3 scripts/clock_arrival.py --def $(FINAL)/final.def --run $(LAYOUT_RUN) \
	--level $(LEVEL) $(ARRIVALS)
clock-arrival-tables: $(ARRIVALS)
	$(CLOCK_ARRIVAL) --out $(ARRIVAL_TABLE)

# The committed table must be the views' own, and a copy with one arrival 0.5 ps off must fail
clock-arrival-current: $(ARRIVALS)
	$(CLOCK_ARRIVAL) --check $(ARRIVAL_TABLE)

clock-arrival-current-test: $(ARRIVALS)
	python3 scripts/clock_arrival.py --damage $(ARRIVAL_TABLE) --out $(TIMING_TRIAL)/arrival/damaged.rst
	! $(CLOCK_ARRIVAL) --check $(TIMING_TRIAL)/arrival/damaged.rst
	@echo "clock-arrival-current-test: the damaged table failed, as it must"

# Views folder of the last trial, rewritten only when it changes, so that the port timing follows the folder
$(TIMING_TRIAL)/views.txt: FORCE
	mkdir -p $(@D)
	echo $(abspath $(TIMING_VIEWS)) | cmp -s - $@ || echo $(abspath $(TIMING_VIEWS)) > $@

# Port slack of one mode and corner, flat on the final netlist with its parasitics or through the model in a top
# whose port delays count from the committed table's arrival
TRIAL_LATENCY = $(shell python3 scripts/clock_arrival.py --latency $(ARRIVAL_TABLE) --corner $(1))
define trial_run
	mkdir -p $(dir $(2))
	TRIAL_MODE=$(word 1,$(subst _, ,$(1))) TRIAL_CORNER=$(word 2,$(subst _, ,$(1))) TRIAL_SIDE=$(word 3,$(subst _, ,$(1))) \
		TRIAL_LIB=$(3) TRIAL_LATENCY='$(4)' TRIAL_OUT=$(abspath $(2)) VIEWS_DIR=$(abspath $(TIMING_VIEWS)) \
		$(TRIAL_STA) LOG_DIR=$(abspath $(dir $(2))) RUN_SCRIPT=$(abspath flow/trial_timing.tcl) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))
endef
TRIAL_MODEL = $(abspath $(TIMING_VIEWS))/$(TOP)_$(if $(filter shift,$(word 1,$(subst _, ,$(1)))),shift_)$(word 2,$(subst _, ,$(1))).lib
TRIAL_SCRIPTS := $(TIMING_TRIAL)/views.txt flow/trial_timing.tcl flow/views_corners.tcl
define trial_rules
$(TIMING_TRIAL)/$(1)_$(2)_flat.txt: $(TRIAL_SCRIPTS) $(addprefix $(TIMING_VIEWS)/$(TOP),.v _$(2).spef _$(1).sdc)
	$$(call trial_run,$(1)_$(2)_flat,$$@,,)
$(TIMING_TRIAL)/$(1)_$(2)_top.txt: $(TRIAL_SCRIPTS) $(ARRIVAL_TABLE) $(call TRIAL_MODEL,$(1)_$(2)) $(TIMING_VIEWS)/$(TOP)_$(1).sdc
	$$(call trial_run,$(1)_$(2)_top,$$@,$(call TRIAL_MODEL,$(1)_$(2)),$$(call TRIAL_LATENCY,$(2)))
endef
$(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_rules,$(mode),$(corner)))))

TRIAL_CASES := $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(mode)_$(corner)))
TRIAL_FILES := $(foreach case,$(TRIAL_CASES),$(TIMING_TRIAL)/$(case)_flat.txt $(TIMING_TRIAL)/$(case)_top.txt)
TRIAL_CHECK = python3 scripts/trial_timing.py --level $(LEVEL) --core-period $(CORE_PERIOD)
trial-timing: $(TRIAL_FILES)
	$(TRIAL_CHECK) --timing $(TIMING_TRIAL) $(TRIAL_CASES)

# The comparison must fail on a model with the SS setup of desc_valid 30 ps short, at that port's setup, and on a
# top whose clocks lack their arrival, at hold
TIMING_DAMAGED := $(TIMING_TRIAL)/damaged
trial-timing-test: $(TIMING_TRIAL)/func_SS_flat.txt $(TIMING_TRIAL)/func_FF_flat.txt
	rm -rf $(TIMING_DAMAGED)
	mkdir -p $(TIMING_DAMAGED)/setup $(TIMING_DAMAGED)/latency
	python3 scripts/trial_timing.py --damage $(abspath $(TIMING_VIEWS))/$(TOP)_SS.lib --out $(TIMING_DAMAGED)/$(TOP)_SS.lib
	ln -s $(abspath $(TIMING_TRIAL))/func_SS_flat.txt $(TIMING_DAMAGED)/setup/func_SS_flat.txt
	$(call trial_run,func_SS_top,$(TIMING_DAMAGED)/setup/func_SS_top.txt,$(abspath $(TIMING_DAMAGED))/$(TOP)_SS.lib,$(call TRIAL_LATENCY,SS))
	! $(TRIAL_CHECK) --timing $(TIMING_DAMAGED)/setup func_SS > $(TIMING_DAMAGED)/setup.log
	grep '^FAIL: .* desc_valid setup' $(TIMING_DAMAGED)/setup.log
	ln -s $(abspath $(TIMING_TRIAL))/func_FF_flat.txt $(TIMING_DAMAGED)/latency/func_FF_flat.txt
	$(call trial_run,func_FF_top,$(TIMING_DAMAGED)/latency/func_FF_top.txt,$(call TRIAL_MODEL,func_FF),core_clk {0 0} fabric_clk {0 0})
	! $(TRIAL_CHECK) --timing $(TIMING_DAMAGED)/latency func_FF > $(TIMING_DAMAGED)/latency.log
	grep '^FAIL: .* desc_valid hold' $(TIMING_DAMAGED)/latency.log
	grep '^FAIL: .* axi_rd_rvalid hold' $(TIMING_DAMAGED)/latency.log
	@echo "trial-timing-test: the short setup arc and the top without clock arrival each failed, as they must"
