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

# Pin-compatible with release 1.2
# The 1.2 GHz grade is laid out anew from the RTL, with the ports, pin shapes,
# pin order and outline of 1.2, so that a chip that holds 1.2 takes either
# grade of 1.3 without a change. The start is the final DEF of 1.2, which make
# rebuilds from the 1.2 release commit in its own build folder.
[frozen]
start = "$build/release_1v2/build/flow/results/asap7/srs_tracker/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a faster speed grade of the same block, pin-compatible with release 1.2"

# Power at 1.2 GHz: 1.2's 78.89 mW with all but the 35 mW SRAM estimate and
# the 1.29 mW of leakage scaled by the clock ratio reads 84.4 mW, and the rest
# is for faster cells and repair.
[[goal]]
figure = "power_mw"
max = 95.0
