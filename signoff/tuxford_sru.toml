# Tuxford-SRU sign-off configuration
include = ["signoff/tuxford_sru.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tuxford_sru.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# corners, with the seven-layer RC rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7/rcx_patterns.rules"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# seven-layer platform built by the technology set-up
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
