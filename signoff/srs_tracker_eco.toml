include = ["signoff/srs_tracker.limits.toml", "signoff/srs_tracker.common.toml"]
design = "$build/eco/src/design.json"

# Build folder, the Makefile's BUILD
[vars]
build = "build"

# Release 1.1: the routed 1.0 database with the saturating counters
[files]
synth = "$build/eco/synth/srs_tracker.v"
def = "$build/flow/results/asap7/srs_tracker/eco/6_final.def"
gds = "$build/flow/results/asap7/srs_tracker/eco/6_final.gds"

# Timing modes, from the patched copy of the constraints
[[mode]]
name = "func"
sdc = ["$build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/src/constraints/shift.sdc"]

# Frozen layout
# The ECO changes the counters' logic only, so ports, pins, outline and the
# clock tree stay as routed in 1.0, and no cell of 1.0 moves. The counters'
# top segment flags are the exception: nothing read them in 1.0, so they had
# no flops, and the saturating counters need them. Their six flops are new
# sinks on the leaf nets of their neighbours. Two buffers of 1.0 drive nothing
# once their loads take a patched event, and are removed (eco/cone_copy.py
# lists them in build/eco/patch/removed.txt). The new scan flops load the
# scan enable tree, whose electrical repair then resizes one of its buffers,
# and the legalizer moves that buffer by one site.
[frozen]
start = "$build/flow/results/asap7/srs_tracker/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_ahb.u_core.byte_full[0][3]$_SDFFE_PP0P_",
    "u_ahb.u_core.byte_full[1][3]$_SDFFE_PP0P_",
    "u_ahb.u_core.byte_full[2][3]$_SDFFE_PP0P_",
    "u_ahb.u_core.byte_full[3][3]$_SDFFE_PP0P_",
    "u_ahb.u_core.byte_full[4][3]$_SDFFE_PP0P_",
    "u_ahb.u_core.byte_full[5][3]$_SDFFE_PP0P_",
    "rebuffer3238",
    "rebuffer3244",
    "rebuffer1371",
]
reason = "a functional ECO on the signed-off 1.0 layout; the six flops of the counters' top segment flags are added, two dead buffers are removed and one resized buffer moves one site"

# ECO targets
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 1500
