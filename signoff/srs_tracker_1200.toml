include = ["signoff/srs_tracker_1200.limits.toml", "signoff/srs_tracker.common.toml"]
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

# Pin-compatible with release 1.3
# Release 1.4 is laid out anew from the RTL of 1.3 with spare cells for
# metal-only changes, and keeps the ports, pin shapes, pin order and outline
# of 1.3, so that a chip that holds 1.3 takes 1.4 without a change. The start
# is the final DEF of 1.3, which make rebuilds from the 1.3 release commit in
# its own build folder.
[frozen]
start = "$build/release_1v3/build/flow/results/asap7/srs_tracker/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 adds spare cells to the layout of 1.3 and keeps its pins"

# Power at 1.2 GHz: 1.2's 78.89 mW with all but the 35 mW SRAM estimate and
# the 1.29 mW of leakage scaled by the clock ratio reads 84.4 mW, and the rest
# is for faster cells and repair.
[[goal]]
figure = "power_mw"
max = 95.0
