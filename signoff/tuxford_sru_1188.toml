# Tuxford-SRU release 2.0 sign-off configuration: the 1,188 MHz grade, the function of release 1.2 on a new
# layout in the outline and pins of the 1,039.5 MHz grade
include = ["signoff/tuxford_sru_1188.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "design.json"
patience = 3

# The layout can be set to a placed candidate for its drop before routing
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/tuxford_sru.v"
def = "$layout_def"
gds = "build/layout/final.gds"
