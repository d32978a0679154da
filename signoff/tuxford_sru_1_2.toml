# Tuxford-SRU release 1.2 sign-off configuration: the write master's stray-response rule in metal alone, on the
# spare gates of the release 1.1 layout
include = ["signoff/tuxford_sru.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "build/release-1.2/src/design.json"
patience = 3

[files]
synth = "build/release-1.2/synth/tuxford_sru.v"
def = "build/release-1.2/metal/final.def"
gds = "build/release-1.2/metal/final.gds"
