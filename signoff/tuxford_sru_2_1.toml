# Tuxford-SRU release 2.1 sign-off configuration: the 1,188 MHz grade of release 2.0 at lower power, with the
# macro clocks gated by their access enables
include = ["signoff/tuxford_sru_1188.limits.toml", "signoff/tuxford_sru_2_1.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "design.json"
patience = 3

# Modes, with the level's core clock period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "841.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "841.7" }

# The layout can be set to a placed candidate for its drop before routing
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/tuxford_sru.v"
def = "$layout_def"
gds = "build/layout/final.gds"
