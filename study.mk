# Studies: failing endpoints by class (run 12), the static drop of a placed layout (run 13) and the power of
# release 2.0 by unit, clock and threshold class (run 17)

STUDY := $(BUILD)/study
.PHONY: timing-classes ir-map power-study power-study-test

# Failing setup endpoints at SS by class, at synthesis, global placement, placement repair and global route
CLASSES_RUN = $(ORFS) NUM_CORES=2 CLASSES_SDC=3_place.sdc run RUN_SCRIPT=$(abspath flow/timing_classes.tcl)
timing-classes: $(LAYOUT)/grt.done flow/timing_classes.tcl scripts/timing_classes.py
	mkdir -p $(STUDY)
	CLASSES_ODB=3_3_place_gp.odb CLASSES_WIRES=placement CLASSES_OUT=$(abspath $(STUDY))/global_placement.tsv \
		$(CLASSES_RUN) RUN_LOG_NAME_STEM=classes_global_placement
	CLASSES_ODB=3_5_place_dp.odb CLASSES_WIRES=placement CLASSES_OUT=$(abspath $(STUDY))/placement_repair.tsv \
		$(CLASSES_RUN) RUN_LOG_NAME_STEM=classes_placement_repair
	CLASSES_ODB=5_1_grt.odb CLASSES_WIRES=global_route CLASSES_OUT=$(abspath $(STUDY))/global_route.tsv \
		$(CLASSES_RUN) RUN_LOG_NAME_STEM=classes_global_route
	python3 scripts/timing_classes.py --stage synthesis synthesis $(SYNTH)/failing_endpoints.txt \
		--stage "global placement" layout $(STUDY)/global_placement.tsv \
		--stage "placement repair" layout $(STUDY)/placement_repair.tsv \
		--stage "global route" layout $(STUDY)/global_route.tsv | tee $(STUDY)/classes.rst

# Static drop of the layout after the tree, before routing, at the constraints' clocks with the macros'
# allowances; an activity of 0.02 on every net gives about the workload's power
IR_MAP := $(STUDY)/ir_map
IR_MAP_ACTIVITY ?= 0.02
ir-map: $(LAYOUT)/cts.done flow/ir_map.tcl scripts/power_sources.py
	rm -rf $(IR_MAP)
	mkdir -p $(IR_MAP)
	python3 scripts/power_sources.py $(RESULTS)/4_1_cts.def --vsrc $(abspath $(IR_MAP))/feed > /dev/null
	IR_MAP_DIR=$(abspath $(IR_MAP)) IR_MAP_DEF=$(abspath $(RESULTS))/4_1_cts.def IR_MAP_SDC=$(abspath constraints/func.sdc) \
		IR_MAP_ACTIVITY=$(IR_MAP_ACTIVITY) IR_MAP_VSRC=$(abspath $(IR_MAP))/feed \
		$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(abspath flow/ir_map.tcl) RUN_LOG_NAME_STEM=ir_map 2>&1 | \
		tee $(IR_MAP)/ir_map.log | grep -E 'ir map|Percentage drop'

# Power of release 2.0's final layout, rebuilt from its commit, from the sign-off's own power check. That check runs
# the workload on the final netlist and extracts the parasitics itself, so no other group is needed.
POWER_2_0 := $(STUDY)/power_2_0
POWER_STUDY = python3 scripts/power_study.py $(1) $(RELEASES)/2.0/build/layout/final.v \
	--limits $(RELEASES)/2.0/signoff/tuxford_sru_1188.limits.toml
power-study:
	$(MAKE) release-layout RELEASE=2.0
	cd $(RELEASES)/2.0 && signoff run signoff/tuxford_sru_1188.toml --only power -j 4 --out $(abspath $(POWER_2_0))
	$(call POWER_STUDY,$(POWER_2_0)) --out $(STUDY)/power_study.rst

# The power study must pass on the sign-off's folder and fail on each damaged copy of it, with the damage's message
POWER_DAMAGE := $(STUDY)/power_damage
define power_damage
	python3 scripts/power_study.py $(POWER_2_0) --damage $(POWER_DAMAGE)/$(1) --kind $(1)
	! $(call POWER_STUDY,$(POWER_DAMAGE)/$(1)) > $(POWER_DAMAGE)/$(1).log 2>&1
	grep -F "$(2)" $(POWER_DAMAGE)/$(1).log
endef
power-study-test:
	test -f $(POWER_2_0)/report.json || { echo "power-study-test: no $(POWER_2_0) yet, run make power-study"; exit 1; }
	rm -rf $(POWER_DAMAGE)
	$(call POWER_STUDY,$(POWER_2_0)) --out $(POWER_DAMAGE)/intact.rst
	$(call power_damage,line,unread instance line)
	$(call power_damage,figure,no figure clock_power_mw)
	$(call power_damage,macro,no activity for the macro pin)
	$(call power_damage,file,missing file)
	echo "power-study-test: the study failed on each of the four damaged copies"

# Worst setup slack of the paths between the two clocks at each corner, on the final netlist with the sign-off's
# parasitics, against the bound of the crossings
CROSSING_SLACK := $(LEVEL_BUILD)/study/crossing_slack
.PHONY: crossing-slack
crossing-slack: $(FINAL_DONE) flow/crossing_slack.tcl
	mkdir -p $(CROSSING_SLACK)
	for corner in SS TT FF; do \
		test -e $(SIGNOFF_OUT)/$(PRODUCT)/parasitics/$$corner.spef || \
			{ echo "crossing-slack: no sign-off parasitics at $$corner; run make signoff first"; exit 1; }; \
		CROSSING_CORNER=$$corner CROSSING_OUT=$(abspath $(CROSSING_SLACK))/$$corner.txt \
			CROSSING_NETLIST=$(abspath $(FINAL))/final.v CROSSING_SPEF=$(abspath $(SIGNOFF_OUT))/$(PRODUCT)/parasitics/$$corner.spef \
			$(ORFS) OPENROAD_EXE=$(STA) NUM_CORES=4 LOG_DIR=$(abspath $(CROSSING_SLACK)) run \
			RUN_SCRIPT=$(abspath flow/crossing_slack.tcl) RUN_LOG_NAME_STEM=crossing_slack_$$corner || exit 1; \
	done
	cat $(CROSSING_SLACK)/SS.txt $(CROSSING_SLACK)/TT.txt $(CROSSING_SLACK)/FF.txt
