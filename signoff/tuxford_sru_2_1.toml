# Tuxford-SRU release 2.1 sign-off configuration: the 1,188 MHz grade of release 2.0 at lower power, with the
# macro clocks gated by their access enables
include = ["signoff/tuxford_sru_1188.limits.toml", "signoff/tuxford_sru_2_1.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "design.json"
patience = 3

# The layout can be set to a placed candidate for its drop before routing
[vars]
layout_def = "build/layout/final.def"

[files]
synth = "build/synth/tuxford_sru.v"
def = "$layout_def"
gds = "build/layout/final.gds"
