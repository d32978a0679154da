# Equivalence of the placed netlist with the RTL

EQCHECK ?= eqcheck
EQUIV := $(BUILD)/equiv
EQUIV_ODB ?= $(RESULTS)/3_place.odb
EQUIV_DAMAGE_PORT ?= desc_ready
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 300
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Quote words as a one-line YAML list
equiv_comma := ,
equiv_list = [$(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))]

# Libraries as in synthesis, by real paths because eqcheck refuses symbolic links
EQUIV_LIB_DIR = $(realpath $(PLATFORM))/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# Job for one candidate in $(EQUIV)/in
# Registers are free (mode settled), because synthesis removes registers whose bits nothing reads, and a
# register by register pairing then stops on them. With two clocks the control rule must be off, so glitches
# and clock crossings go unchecked here. Scan is held off on both sides.
define equiv_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(1).v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call equiv_list,$(EQUIV_LIBS))
coarse_cells: true
mode: settled
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$(realpath $(SYNTH))/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(1).json'
log_file: '$(1).log'
endef

.PHONY: equiv equiv-test

# Write the placed netlist without scan outputs, and a copy with one gate turned into its dual
$(EQUIV)/in/placed.v $(EQUIV)/in/damaged.v &: $(LAYOUT)/place.done tools/equiv_netlist.tcl
	mkdir -p $(EQUIV)/in
	EQUIV_ODB=$(EQUIV_ODB) EQUIV_NETLIST=$(EQUIV)/in/placed.v EQUIV_DAMAGED=$(EQUIV)/in/damaged.v \
		EQUIV_DAMAGE_PORT=$(EQUIV_DAMAGE_PORT) $(LAYPNR) -exit -no_init -no_splash tools/equiv_netlist.tcl

# Write the reference from the RTL, without the scan outputs that the layout drives
$(EQUIV)/in/reference.v: $(RTL) design.json $(PLATFORM)/.done tools/equiv.mk
	mkdir -p $(EQUIV)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV)/in/findings.txt -o $@ $(RTL)

# Prove the placed netlist, in the real folder with the inputs one level down
equiv: export EQUIV_JOB = $(call equiv_job,placed)
equiv: $(EQUIV)/in/placed.v $(EQUIV)/in/reference.v
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/placed.yaml
	rm -f $(EQUIV)/placed.json $(EQUIV)/placed.log
	cd -P $(EQUIV) && $(EQCHECK) --config placed.yaml

# Check that the damaged copy is found to differ (exit 1). A pass or no answer fails the test.
equiv-test: export EQUIV_JOB = $(call equiv_job,damaged)
equiv-test: $(EQUIV)/in/damaged.v $(EQUIV)/in/reference.v
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/damaged.yaml
	rm -f $(EQUIV)/damaged.json $(EQUIV)/damaged.log
	cd -P $(EQUIV) && $(EQCHECK) --config damaged.yaml; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equiv-test: the damaged netlist differs from the RTL, as it must"; \
	else \
		echo "equiv-test: the damaged netlist ended with exit $$status instead of a difference"; exit 1; \
	fi
