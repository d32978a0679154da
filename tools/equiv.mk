# Equivalence of the placed netlist with the RTL, and of the three-pipeline netlist with the latest release's RTL

EQCHECK ?= eqcheck
EQUIV := $(LEVEL_BUILD)/equiv
EQUIV_ODB ?= $(RESULTS)/3_place.odb
EQUIV_DAMAGE_PORT ?= desc_ready
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_REGISTERS ?= paired
EQUIV_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_FILE))

# Quote words as a one-line YAML list
equiv_comma := ,
equiv_list = [$(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))]

# Libraries as in synthesis, by real paths because eqcheck refuses symbolic links
EQUIV_LIB_DIR = $(realpath $(PLATFORM))/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# Flip-flop libraries with each state named for Q, in the working folder
# The kit names the state of every flip-flop for its QN pin, so a paired register would hold the complement of its
# RTL register. The copies leave every pin as it was, and each rewritten cell is proved equal to the kit's first.
EQUIV_SEQ_LIBS = $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(EQUIV_LIBS))
EQUIV_BY_Q = $(addprefix $(EQUIV)/lib/,$(notdir $(EQUIV_SEQ_LIBS)))
EQUIV_JOB_LIBS = $(foreach lib,$(EQUIV_LIBS),$(if $(filter $(lib),$(EQUIV_SEQ_LIBS)),lib/$(notdir $(lib)),$(lib)))

# Registers paired one to one (paired), or free to settle (free)
# A paired proof ends undecided if synthesis removes an RTL register bit that still feeds the logic of a port or
# a kept register without changing it, so such bits are cut in the RTL instead. Bits that feed nothing need no
# partner.
equiv_registers_paired := registers: paired
equiv_registers_free := mode: settled
ifeq ($(equiv_registers_$(EQUIV_REGISTERS)),)
$(error EQUIV_REGISTERS is paired or free, not $(EQUIV_REGISTERS))
endif

# Job for candidate $(1) against reference $(2), both in $(EQUIV)/in, with its report named $(1) or $(3)
# With two clocks the control rule must be off, so glitches and clock crossings go unchecked here. Scan is held
# off on both sides.
define equiv_job
input_paths:
  - ['in/$(2).v', 'in/$(2).v.boxes']
  - ['in/$(1).v', 'in/$(2).v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call equiv_list,$(EQUIV_JOB_LIBS))
coarse_cells: true
$(equiv_registers_$(EQUIV_REGISTERS))
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$(realpath $(SYNTH))/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(or $(3),$(1)).json'
log_file: '$(or $(3),$(1)).log'
endef

# Job that compares the kit's and the rewritten flip-flops of one threshold voltage, from $(2) to $(3)
define equiv_cells_job
input_paths: ['in/$(2).v', 'in/$(3).v']
verilog_design1_top: 'flip_flops'
verilog_design2_top: 'flip_flops'
liberty_files: ['$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib', 'in/by_q.lib']
mode: replace
clock: ['clk']
threads: $(EQUIV_THREADS)
budget_wall_s: 120
report_json: '$(2).json'
log_file: '$(2).log'
endef

.PHONY: equiv equiv-test

# Name the flip-flop states for Q in a copy of the kit's library, and prove both models equal, each way
$(EQUIV)/lib/asap7sc7p5t_SEQ_%_SS_nldm_220123.lib: export EQUIV_FORWARD = $(call equiv_cells_job,$*,original,by_q)
$(EQUIV)/lib/asap7sc7p5t_SEQ_%_SS_nldm_220123.lib: export EQUIV_BACKWARD = $(call equiv_cells_job,$*,by_q,original)
$(EQUIV)/lib/asap7sc7p5t_SEQ_%_SS_nldm_220123.lib: tools/equiv_liberty.py $(PLATFORM)/.done
	rm -rf $(EQUIV)/cells/$* $@
	python3 tools/equiv_liberty.py $(EQUIV_LIB_DIR)/$(notdir $@) $@.new --check $(EQUIV)/cells/$*/in
	printf '%s\n' "$$EQUIV_FORWARD" > $(EQUIV)/cells/$*/original.yaml
	printf '%s\n' "$$EQUIV_BACKWARD" > $(EQUIV)/cells/$*/by_q.yaml
	cd -P $(EQUIV)/cells/$* && $(EQCHECK) --config original.yaml && $(EQCHECK) --config by_q.yaml
	mv $@.new $@

# Write the placed netlist without scan outputs, and a copy with one gate turned into its dual
$(EQUIV)/in/placed.v $(EQUIV)/in/damaged.v &: $(LAYOUT)/place.done tools/equiv_netlist.tcl
	mkdir -p $(EQUIV)/in
	EQUIV_ODB=$(EQUIV_ODB) EQUIV_NETLIST=$(EQUIV)/in/placed.v EQUIV_DAMAGED=$(EQUIV)/in/damaged.v \
		EQUIV_DAMAGE_PORT=$(EQUIV_DAMAGE_PORT) $(LAYPNR) -exit -no_init -no_splash tools/equiv_netlist.tcl

# Write the reference from the RTL with the level's defines, without the scan outputs that the layout drives
$(EQUIV)/in/reference.v: $(RTL) $(DESIGN_FILE) $(PLATFORM)/.done tools/equiv.mk
	mkdir -p $(EQUIV)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		$(addprefix -D ,$(RTL_DEFINES)) --threads $(EQUIV_THREADS) --findings $(EQUIV)/in/findings.txt -o $@ $(RTL)

# Prove the placed netlist, in the real folder with the inputs one level down
equiv: export EQUIV_JOB = $(call equiv_job,placed,reference)
equiv: $(EQUIV)/in/placed.v $(EQUIV)/in/reference.v $(EQUIV_BY_Q)
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/placed.yaml
	rm -f $(EQUIV)/placed.json $(EQUIV)/placed.log
	cd -P $(EQUIV) && $(EQCHECK) --config placed.yaml

# Check that the damaged copy is found to differ (exit 1), and that the flip-flop comparison finds a copy with
# clear and preset left unswapped. A pass or no answer fails the test.
equiv-test: export EQUIV_JOB = $(call equiv_job,damaged,reference)
equiv-test: export EQUIV_CELLS_JOB = $(call equiv_cells_job,LVT,original,by_q)
equiv-test: $(EQUIV)/in/damaged.v $(EQUIV)/in/reference.v $(EQUIV_BY_Q)
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/damaged.yaml
	rm -f $(EQUIV)/damaged.json $(EQUIV)/damaged.log
	cd -P $(EQUIV) && $(EQCHECK) --config damaged.yaml; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equiv-test: the damaged netlist differs from the RTL, as it must"; \
	else \
		echo "equiv-test: the damaged netlist ended with exit $$status instead of a difference"; exit 1; \
	fi
	rm -rf $(EQUIV)/cells/damaged
	python3 tools/equiv_liberty.py --damage $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
		$(EQUIV)/cells/damaged/in/damaged.lib --check $(EQUIV)/cells/damaged/in
	printf '%s\n' "$$EQUIV_CELLS_JOB" > $(EQUIV)/cells/damaged/original.yaml
	cd -P $(EQUIV)/cells/damaged && $(EQCHECK) --config original.yaml; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equiv-test: the flip-flops with clear and preset unswapped differ from the kit's, as they must"; \
	else \
		echo "equiv-test: the flip-flops with clear and preset unswapped ended with exit $$status instead of a difference"; exit 1; \
	fi

# Main's three-pipeline netlist against the RTL of release $(PROOF_RELEASE), taken from its commit, and against a copy of that
# RTL with one operator changed, which must differ. The synthesized netlist keeps the scan outputs that the RTL
# ties to zero, so these references keep them too.
.PHONY: equiv-release equiv-release-test
$(EQUIV)/in/release_proof.v $(EQUIV)/in/release_proof_damaged.v: $(EQUIV)/in/%.v: $(BUILD)/release-rtl/%/design.json \
		$(PLATFORM)/.done tools/equiv.mk
	mkdir -p $(EQUIV)/in
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
		--findings $(EQUIV)/in/$*_findings.txt -o $@ $$(python3 -c 'import json, pathlib, sys; \
			root = pathlib.Path(sys.argv[1]).parent; \
			print(" ".join(str(root / name) for name in json.load(open(sys.argv[1]))["files"]))' $<)

$(EQUIV)/in/synth.v: $(SYNTH)/$(TOP).v
	mkdir -p $(EQUIV)/in
	cp $< $@

equiv-release: export EQUIV_JOB = $(call equiv_job,synth,release_proof,release_proof)
equiv-release: $(EQUIV)/in/synth.v $(EQUIV)/in/release_proof.v $(EQUIV_BY_Q)
	test "$(LEVEL)" = 2_1 || { echo "equiv-release: the proof takes the three-pipeline netlist of LEVEL=2_1"; exit 1; }
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/release_proof.yaml
	rm -f $(EQUIV)/release_proof.json $(EQUIV)/release_proof.log
	cd -P $(EQUIV) && $(EQCHECK) --config release_proof.yaml

equiv-release-test: export EQUIV_JOB = $(call equiv_job,synth,release_proof_damaged,release_proof_damaged)
equiv-release-test: $(EQUIV)/in/synth.v $(EQUIV)/in/release_proof_damaged.v $(EQUIV_BY_Q)
	test "$(LEVEL)" = 2_1 || { echo "equiv-release-test: the proof takes the three-pipeline netlist of LEVEL=2_1"; exit 1; }
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV)/release_proof_damaged.yaml
	rm -f $(EQUIV)/release_proof_damaged.json $(EQUIV)/release_proof_damaged.log
	cd -P $(EQUIV) && $(EQCHECK) --config release_proof_damaged.yaml; status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "equiv-release-test: the netlist differs from release $(PROOF_RELEASE)'s RTL with one operator changed, as it must"; \
	else \
		echo "equiv-release-test: release $(PROOF_RELEASE)'s RTL with one operator changed ended with exit $$status instead of a difference"; \
		exit 1; \
	fi
