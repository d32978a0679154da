# Tuxford-SRU 2160p30 derivative layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist of the derivative's own build folder, and its core clock period in ps
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/2160p30/synth/tuxford_sru.v
export CORE_PERIOD = 962

# Until the derivative's own outline, pins, macros and grid are set below, it takes release 2.1's from config.mk
