# Tuxford-SRU layout settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_DIR)/build

# Design
export DESIGN_NAME = tuxford_sru
export DESIGN_NICKNAME = tuxford_sru
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/tuxford_sru.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/sdc_check.tcl

# Core clock period of the level in ps, which the constraints read
export CORE_PERIOD = 841.7

# Libraries at the slow corner, LVT first and SLVT for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Macros, typical views only
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan, frozen at RTL freeze so that a later netlist cannot move the outline. Release 1.0's netlist filled
# 52% of the core; the 1,188 MHz grade keeps the outline, and its netlist must leave the same room for repair.
export DIE_AREA = 0 0 203.418 145.260
export CORE_AREA = 2.160 2.160 201.258 143.100
export START_UTILIZATION = 0.52
export START_UTILIZATION_MAX = 0.55
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_CHANNEL = 20
export MACRO_PIN_BAND = 4
export REGISTER_FILE_PIN_BAND = 6
export REGISTER_FILE_POCKET = 1
export REGISTER_FILE_GRID_HALO = 0.2
export FETCH_REGION_WIDTH = 12
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl

# Power grid and the SoC's M7 bands
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl
export BAND_WIDTH = 4.8
export BAND_PITCH = 14.4
export M7_STRAP_WIDTH = 0.544
export M7_STRAPS_PER_RAIL = 4
export INTERIOR_M6_STRAPS = 26

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins, fixed at the floorplan where release 1.2's abstract has them
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PINS_LEF = $(PROJECT_DIR)/views/release_1_2/tuxford_sru.lef

# Scan
export SCAN_CHAINS = 16
export FABRIC_SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placement.tcl

# Placement repair and legalization
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl

# Timing corners from here on, each with the macros' typical view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock trees, with the memories hung on the register trees and the constraints read again after them
export LAYOUT_SDC = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_LEVELS = 1
export MACRO_CLOCK_LATE = 10
export MACRO_GATE_SLEW = 45
export EARLY_CLOCK_GATES = *u_tile_ram.u_data_gate.u_icg
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export HOLD_SLACK_MARGIN = 10

# Global route
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# Detailed route, fill and the final report
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl
export POST_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_layout.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
