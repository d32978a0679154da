# Equivalence steps of the release 1.2 metal-only change


# Job comparing two syntheses in $(RELEASE_1_2)/diff/in, registers paired by name
define diff_1_2_job
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
registers: paired
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: 'old.json'
log_file: 'old.log'
endef
export DIFF_1_2_JOB = $(diff_1_2_job)

# The two syntheses must differ (exit 1) in register data only; the points that differ name the changed registers
define DIFF_1_2
	printf '%s\n' "$$DIFF_1_2_JOB" > $(RELEASE_1_2)/diff/old.yaml
	cd -P $(RELEASE_1_2)/diff && $(EQCHECK) --config old.yaml > old.out 2>&1; status=$$?; tail -n 3 old.out; \
	if [ $$status -ne 1 ]; then echo "diff-1.2: the syntheses compared with exit $$status, not a difference"; exit 1; fi
	python3 -c 'import json, sys; points = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
		names = [p["golden"] for p in points]; bad = [n for n in names if not n.endswith(":data")]; \
		bad and sys.exit(f"diff-1.2: points other than register data differ: {bad}"); \
		print("\n".join(sorted(n.rsplit(":", 1)[0] for n in names)))' $(RELEASE_1_2)/diff/old.json > $(RELEASE_1_2)/diff/changed.txt
	cat $(RELEASE_1_2)/diff/changed.txt
endef

# Reference of the patched RTL, without the scan outputs that the layout drives
$(EQUIV_1_2)/in/reference.v: $(SYNTH_1_2)/$(TOP).v $(PLATFORM)/.done tools/metal.mk
	mkdir -p $(EQUIV_1_2)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_1_2)/in/findings.txt -o $@ $(RTL_1_2)

# Netlists of the edited layout and of the release 1.1 layout it starts from, without scan outputs
$(EQUIV_1_2)/in/metal.v: $(METAL_RESULTS)/8_1_edit.odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_1_2)/in
	EQUIV_ODB=$(abspath $<) EQUIV_NETLIST=$(abspath $@) $(LAYPNR) -exit -no_init -no_splash tools/equiv_netlist.tcl

$(EQUIV_1_2)/in/start.v: $(METAL_RESULTS)/8_1_edit.odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_1_2)/in
	EQUIV_ODB=$(abspath $(METAL_RESULTS)/8_0_start.odb) EQUIV_NETLIST=$(abspath $@) $(LAYPNR) -exit -no_init -no_splash \
		tools/equiv_netlist.tcl

# Job for a layout's netlist against the patched RTL, with the flip-flop models named for Q
define metal_proof_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(1).v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call equiv_list,$(foreach lib,$(EQUIV_JOB_LIBS),$(if $(filter lib/%,$(lib)),$(realpath $(EQUIV))/$(lib),$(lib))))
coarse_cells: true
registers: paired
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$(realpath $(SYNTH_1_2))/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(1).json'
log_file: '$(1).log'
endef

# Prove the edited layout's netlist equal to the patched RTL before it is routed
.PHONY: metal-proof
metal-proof: $(EQUIV_1_2)/metal.done
$(EQUIV_1_2)/metal.done: export METAL_PROOF_JOB = $(call metal_proof_job,metal)
$(EQUIV_1_2)/metal.done: $(EQUIV_1_2)/in/metal.v $(EQUIV_1_2)/in/reference.v $(EQUIV_BY_Q) $(SYNTH_1_2)/$(TOP).v
	printf '%s\n' "$$METAL_PROOF_JOB" > $(EQUIV_1_2)/metal.yaml
	rm -f $(EQUIV_1_2)/metal.json $(EQUIV_1_2)/metal.log
	cd -P $(EQUIV_1_2) && $(EQCHECK) --config metal.yaml
	touch $@

# The same proof must find the release 1.1 layout different from the patched RTL (exit 1)
.PHONY: metal-proof-test
metal-proof-test: export METAL_PROOF_JOB = $(call metal_proof_job,start)
metal-proof-test: $(EQUIV_1_2)/in/start.v $(EQUIV_1_2)/in/reference.v $(EQUIV_BY_Q) $(SYNTH_1_2)/$(TOP).v
	printf '%s\n' "$$METAL_PROOF_JOB" > $(EQUIV_1_2)/start.yaml
	rm -f $(EQUIV_1_2)/start.json $(EQUIV_1_2)/start.log
	cd -P $(EQUIV_1_2) && $(EQCHECK) --config start.yaml > start.out 2>&1; status=$$?; tail -n 2 start.out; \
	if [ $$status -eq 1 ]; then \
		echo "metal-proof-test: the release 1.1 layout differs from the patched RTL, as it must"; \
	else \
		echo "metal-proof-test: the release 1.1 layout ended with exit $$status instead of a difference"; exit 1; \
	fi
