include = ["signoff/gps_correlator.limits.toml", "signoff/gps_correlator_design.toml", "signoff/gps_correlator_goals.toml"]
design = "design.json"

# The flow's build folder, which make signoff passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/synth/gps_correlator.v"
def = "$build/final/gps_correlator.def"
gds = "$build/final/gps_correlator.gds"

