include = ["signoff/srs_tracker.limits.toml", "signoff/srs_tracker.common.toml"]
design = "designs/srs_tracker_1062.json"

# Build folder, the Makefile's BUILD
[vars]
build = "build"

[files]
synth = "$build/synth/srs_tracker.v"
def = "$build/flow/results/asap7/srs_tracker/base/6_final.def"
gds = "$build/flow/results/asap7/srs_tracker/base/6_final.gds"

# Timing modes
# The 1.0625 GHz grade is signed off on the layout of the 1.2 GHz grade, with
# the functional constraints at its own period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pin-compatible with release 1.3
# Both grades of 1.4 are one layout, with the spare cells in it and the ports,
# pin shapes, pin order and outline of 1.3. The start is the final DEF of 1.3,
# which make rebuilds from the 1.3 release commit in its own build folder.
[frozen]
start = "$build/release_1v3/build/flow/results/asap7/srs_tracker/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0625 GHz grade of release 1.4, which adds spare cells to the layout of 1.3 and keeps its pins"

# Power, as the goal of release 1.2
[[goal]]
figure = "power_mw"
max = 103.0
