# Tuxford-SRU 2160p30 derivative sign-off configuration: two pipelines at the base grade's core clock of
# 1,039.5 MHz, one window every 4,224 core cycles
include = ["signoff/tuxford_sru_2160p30.limits.toml", "signoff/power_sources_2160p30.toml", "signoff/settings.toml"]
design = "design_2160p30.json"
patience = 3

# Modes, with the level's core clock period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "962" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "962" }

# The layout can be set to a placed candidate for its drop before routing
[vars]
layout_def = "build/2160p30/layout/final.def"

[files]
synth = "build/2160p30/synth/tuxford_sru.v"
def = "$layout_def"
gds = "build/2160p30/layout/final.gds"
