# Tuxford-SRU release 1.2 sign-off configuration: the write master's stray-response rule in metal alone, on the
# spare gates of the release 1.1 layout
include = ["signoff/tuxford_sru.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "build/release-1.2/src/design.json"
patience = 3

[files]
synth = "build/release-1.2/synth/tuxford_sru.v"
def = "build/release-1.2/metal/final.def"
gds = "build/release-1.2/metal/final.gds"

# Everything stays as release 1.1 left it, but for the next state of the registers that the stray rule changes.
# The spare gates are used where they stand, so they need no entry, and the upper masks are held by layer.
[frozen]
start = "build/patch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers", "logic"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = ["u_axi_write_master.response_pointer*", "u_axi_write_master.done_toggle*", "u_axi_write_master.error_toggle*", "u_axi_write_master.error_pending*", "u_axi_write_master.error_quiet*"]
reason = "a stray write response moves no pointer, completes no window and sets the error, so the next state of the response pointer, the done toggle and the error toggle's registers changes"

# The release 1.1 write master in the copy must fail the bench's stray-response cases
[[fault]]
patch = "eco/1_2/faults/stray_rule_1_1.patch"
fails = "bench"
