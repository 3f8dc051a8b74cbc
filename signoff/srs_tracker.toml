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

# Pin-compatible with release 1.1
# Version 1.2 is laid out anew from its RTL, with the ports, pin shapes, pin
# order and outline of 1.1, so that a chip that holds 1.1 takes 1.2 without
# a change. The start is the final DEF of 1.1, which make rebuilds from the
# 1.1 release commit in its own build folder.
[frozen]
start = "$build/release_1v1/build/flow/results/asap7/srs_tracker/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation of the same block for power, pin-compatible with release 1.1"

# Power, 10% under the 114.47 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 103.0
