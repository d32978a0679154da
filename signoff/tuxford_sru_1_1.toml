# Tuxford-SRU release 1.1 sign-off configuration: the refinement patch and spare gates on the release 1.0 layout
include = ["signoff/tuxford_sru.limits.toml", "signoff/power_sources.toml", "signoff/settings.toml"]
design = "design.json"
patience = 3

# The layout folder can be set to the placed patch for the drop before routing
[vars]
patch_def = "build/patch/final.def"

[files]
synth = "build/synth/tuxford_sru.v"
def = "$patch_def"
gds = "build/patch/final.gds"

# Everything but the cone of the refinement's result register stays as release 1.0 left it. The cone held
# eight hold buffers of release 1.0, which the patch removes with it; the patch's own cells and the spare
# gates are new and move no start cell.
[frozen]
start = "build/release-1.0/tree/build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_peak_refine.*", "hold4656", "hold5803", "hold6011", "hold6013", "hold6017", "hold6018", "hold6246", "hold6267"]
reason = "the patch replaces the logic in front of the refinement's result register, hold buffers included"
