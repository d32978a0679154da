# Studies before routing: failing endpoints by class (run 12) and the static drop of a placed layout (run 13)

STUDY := $(BUILD)/study
.PHONY: timing-classes ir-map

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
