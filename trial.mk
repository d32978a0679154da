# Top-level trial of the hand-off views

TRIAL_VIEWS ?= $(VIEWS)
TRIAL_RUN ?= route
TRIAL_DIR := $(LEVEL_BUILD)/trial
TRIAL_THREADS := 4
TRIAL_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
TRIAL_STRAPS_TABLE := $(if $(filter 2_1,$(LEVEL)),doc/generated/straps.rst,doc/generated/2160p30/straps.rst)

# Band width and pitch of the flow settings
TRIAL_BANDS := $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f flow/config.mk \
	--eval 'bands: ; @echo $$(BAND_WIDTH) $$(BAND_PITCH)' bands)
ifneq ($(words $(TRIAL_BANDS)),2)
$(error flow/config.mk gives no BAND_WIDTH and BAND_PITCH)
endif

# Damaged cases: the band that gets an M7 obstruction, and the margin added so that its nets can go round the block
TRIAL_DAMAGED_BAND ?= 5
TRIAL_DETOUR_MARGIN ?= 5.76

# Trial of one abstract into one folder, with a margin added, ending with the wall time of the whole run
trial_route = rm -rf $(2) && mkdir -p $(2) && start=$$(date +%s) && \
	python3 scripts/trial_straps.py $(TRIAL_STRAPS_TABLE) --out $(2)/straps.txt && \
	( TRIAL_DIR=$(abspath $(2)) TRIAL_TECH_LEF=$(abspath $(TRIAL_TECH_LEF)) TRIAL_BLOCK_LEF=$(abspath $(1)) \
		TRIAL_STRAPS=$(abspath $(2))/straps.txt TRIAL_THREADS=$(TRIAL_THREADS) TRIAL_EXTRA_MARGIN=$(3) \
		BAND_WIDTH=$(word 1,$(TRIAL_BANDS)) BAND_PITCH=$(word 2,$(TRIAL_BANDS)) \
		timeout 3600 $(TRIAL_ROUTER) -exit flow/trial.tcl 2>&1 | tee $(2)/trial.log; status=$$?; \
		echo "time: whole run $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt; exit $$status )

.PHONY: trial trial-test trial-route trial-route-test
trial: trial-route trial-timing
trial-test: trial-route-test trial-timing-test

# Top with the block, its pin nets, the crossing nets of every band and the supply ring, routed and counted
trial-route:
	$(call trial_route,$(TRIAL_VIEWS)/$(TOP).lef,$(TRIAL_DIR)/$(TRIAL_RUN),0)

# The trial must fail on an abstract with one band obstructed on M7, by that band's count although its nets go
# round the block, and on an abstract with one VDD pin moved off its strap end, by the supply count
TRIAL_DAMAGED := $(TRIAL_DIR)/damaged
trial-route-test:
	rm -rf $(TRIAL_DAMAGED)
	python3 scripts/trial_damage.py --lef $(TRIAL_VIEWS)/$(TOP).lef --out $(TRIAL_DAMAGED) --band $(TRIAL_DAMAGED_BAND) \
		--band-width $(word 1,$(TRIAL_BANDS)) --band-pitch $(word 2,$(TRIAL_BANDS))
	if $(call trial_route,$(TRIAL_DAMAGED)/band/$(TOP).lef,$(TRIAL_DAMAGED)/band_run,$(TRIAL_DETOUR_MARGIN)); then \
		echo "trial-route-test: the obstructed band passed"; exit 1; fi
	python3 scripts/trial_damage.py --expect band --band $(TRIAL_DAMAGED_BAND) --log $(TRIAL_DAMAGED)/band_run/trial.log
	if $(call trial_route,$(TRIAL_DAMAGED)/supply/$(TOP).lef,$(TRIAL_DAMAGED)/supply_run,0); then \
		echo "trial-route-test: the moved supply pin passed"; exit 1; fi
	python3 scripts/trial_damage.py --expect supply --log $(TRIAL_DAMAGED)/supply_run/trial.log
	@echo "trial-route-test: both damaged abstracts failed for their own reason"
