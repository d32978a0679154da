# Tuxford-SRU sign-off configuration
include = ["signoff/tuxford_sru.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tuxford_sru.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

