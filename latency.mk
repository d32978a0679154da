# Read latency runs of the testbench

# Read latency in ns that the integration notes give for the level's rate
ifeq ($(LEVEL),2_1)
STATED_READ_LATENCY := 850
else
STATED_READ_LATENCY := 1900
endif
BENCH_LATENCY := $(abspath $(LEVEL_BUILD))/bench_latency

# The latency run of the bench at the stated read latency, which must keep the goal, and at 10% more, where the
# window cycles are measured. The build takes about a minute and each run a few seconds, but the target stays out
# of make check, because it only measures a margin that the sign-off's runs do not change.
.PHONY: bench-latency bench-latency-test
bench-latency:
	DESIGN_FILE=$(DESIGN_FILE) STATED_NS=$(STATED_READ_LATENCY) BUILD_DIR=$(BENCH_LATENCY) JOBS=3 \
		bash tb/run_latency.sh run

# Damaged copies of the stated run's log, which the check must fail
bench-latency-test: bench-latency
	DESIGN_FILE=$(DESIGN_FILE) STATED_NS=$(STATED_READ_LATENCY) BUILD_DIR=$(BENCH_LATENCY) \
		bash tb/run_latency.sh test
