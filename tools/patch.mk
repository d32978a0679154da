# Equivalence steps of the release 1.1 patch, on the release's and the new synthesis

# Job comparing two netlists in $(PATCH)/diff/in, registers paired by name
define patch_job
input_paths: ['in/$(1).v', 'in/new.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
registers: paired
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(1).json'
log_file: '$(1).log'
endef
export PATCH_DIFF_JOB = $(call patch_job,old)
export PATCH_PROOF_JOB = $(call patch_job,patched)

# The two syntheses must differ (exit 1); the points that differ name the changed registers
define PATCH_DIFF
	printf '%s\n' "$$PATCH_DIFF_JOB" > $(PATCH)/diff/old.yaml
	cd -P $(PATCH)/diff && $(EQCHECK) --config old.yaml; status=$$?; \
	if [ $$status -ne 1 ]; then echo "patch-diff: the syntheses compared with exit $$status, not a difference"; exit 1; fi
	python3 -c 'import json, sys; points = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
		names = [p["golden"] for p in points]; bad = [n for n in names if not n.endswith(":data")]; \
		bad and sys.exit(f"patch-diff: points other than register data differ: {bad}"); \
		print("\n".join(n.rsplit(":", 1)[0] + " D" for n in names))' $(PATCH)/diff/old.json > $(PATCH)/diff/changed.txt
	cat $(PATCH)/diff/changed.txt
endef

# The release's synthesis with the patch must equal the new one (exit 0), which also shows that the list of
# changed registers is complete
define PATCH_PROOF
	printf '%s\n' "$$PATCH_PROOF_JOB" > $(PATCH)/diff/patched.yaml
	cd -P $(PATCH)/diff && $(EQCHECK) --config patched.yaml
endef
