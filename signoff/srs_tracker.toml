include = ["signoff/srs_tracker.limits.toml", "signoff/srs_tracker.common.toml"]
design = "design.json"

# Build folder, the Makefile's BUILD
[vars]
build = "build"

[files]
synth = "$build/synth/srs_tracker.v"
def = "$build/flow/results/asap7/srs_tracker/base/6_final.def"
gds = "$build/flow/results/asap7/srs_tracker/base/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

