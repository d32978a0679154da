# Tuxford-SRU 2160p30 derivative layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist of the derivative's own build folder, and its core clock period in ps
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/2160p30/synth/tuxford_sru.v
export CORE_PERIOD = 962

# Floorplan, frozen from the first synthesis of two pipelines. Its 40,894 cells of 6,265.4 um2 and nine macros of
# 7,490.6 um2 need a core of 13,756.0 / 0.52 = 26,453.8 um2. A die 1.4 times as wide as high with the core
# 2.16 um inside it solves (1.4 h - 4.32)(h - 4.32) = 26,453.8 at h = 141.165 um, a core of 193.312 x 136.845 um,
# which snaps to 3,580 sites of 0.054 um by 507 rows of 0.27 um (193.320 x 136.890 um, 26,463.6 um2, 52.0%).
export DIE_AREA = 0 0 197.640 141.210
export CORE_AREA = 2.160 2.160 195.480 139.050

# Macros: transpose RAM 0, the spectrum RAM and transpose RAM 1 along the north edge, each with its pins
# toward the logic between them. The tile row keeps the 7.63 um under it that release 2.1 has, and the channel
# under the north row takes the four rows (1.08 um) that the lower core leaves. Halos of 1 um above and below the
# macros would give the south channel four more rows, but global route then overflowed there in two of three
# placements, so the halos stay at 2 um.
export NORTH_MACROS = g_pipeline[0].u_fft.u_transpose_ram.u_macro MY g_spectrum.u_spectrum_ram.u_macro R0 g_pipeline[1].u_fft.u_transpose_ram.u_macro R0
export TILE_ROW_Y = 7.63

# Pins on the sides and in the order of release 1.2's abstract, spread over the smaller edges
export PINS_SPREAD = 1

# Power grid. The 136.89 um core holds 26 fed M6 pairs, so 25 interior pairs lie between them. The die spans
# 13 whole gaps between the reserved bands and 3.5 um of core past the fourteenth band, so four M7 straps per
# rail and gap give 54 VDD and 53 VSS straps, 28.8 um of VSS. At release 2.1's 79 mA a rail the M7 alone then
# drops 79 mA x 0.40 ohm x 141.21 um / (8 x 28.8 um) = 19.4 mV (2.8%), where release 2.1's 56 straps give
# 18.8 mV. The derivative draws less, and a fifth strap per rail in each gap would bring back the overflow of run 06.
export INTERIOR_M6_STRAPS = 25

# Columns of the north row. Pipeline 0 belongs on transpose RAM 0's pin side, and the spectrum buffer and RAM
# wrapper at the spectrum RAM's pins, which face the same column. Left to global placement, pipeline 0's first
# stage and RAM wrapper went west of transpose RAM 0 while its pins face east, and their nets crossed that macro
# over its pin edge, where global route overflowed (run 23).
export COLUMN_REGIONS = g_pipeline[0].u_fft.u_transpose_ram.u_macro g_spectrum.u_spectrum_ram.u_macro - {g_pipeline?0?.* g_spectrum.*}

# Memory clock gates. On the derivative's tree the routed slew at a gate on a branch net came out up to 18 ps above
# its estimate at placement (43.0 ps estimated, 61.3 ps routed at the read FIFO's read gate in run 32), so a gate
# estimated above 40 ps gets a buffer of its own.
export MACRO_GATE_SLEW = 40
