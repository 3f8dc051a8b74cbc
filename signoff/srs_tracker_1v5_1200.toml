include = ["signoff/srs_tracker_1200.limits.toml", "signoff/srs_tracker.common.toml"]
design = "$build/eco_1v5/src/design.json"

# Build folder, the Makefile's BUILD
[vars]
build = "build"

# Release 1.5 at 1.2 GHz: the metal-only ECO on the 1.4 layout, against the
# synthesis of the patched sources
[files]
synth = "$build/eco_1v5/synth/srs_tracker.v"
def = "$build/flow/results/asap7/srs_tracker/eco_1v5/6_final.def"
gds = "$build/flow/results/asap7/srs_tracker/eco_1v5/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal-only change of release 1.4
# Release 1.5 is the 1.4 layout with LAST_ERROR built from its spare cells and
# wired above M1. Every cell keeps its master and place, fill and taps
# included, M1 is held, and the ports, pin shapes, pin order and outline are
# those of 1.4. The start is the final DEF of 1.4, which make rebuilds from
# the main sources.
[frozen]
start = "$build/flow/results/asap7/srs_tracker/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "release 1.5 adds LAST_ERROR to the 1.4 layout in the metal layers above M1 alone, from its spare cells"

# ECO targets
# No cell may change. The change list rewires 158 nets, which are routed
# again, and the router moved 5 neighbours in the trial run; the ceiling
# leaves room for about as many again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# LAST_ERROR test, from the patched copy
[[extra_bench]]
top = "last_error_tb"
files = ["$build/eco_1v5/src/tb/ahb_master.sv", "$build/eco_1v5/src/tb/context_model.sv",
         "$build/eco_1v5/src/tb/result_monitor.sv", "$build/eco_1v5/src/tb/stream_source.sv",
         "$build/eco_1v5/src/tests/last_error/last_error_tb.sv"]
plusargs = ["+seed=1"]

[[goal]]
figure = "bench_last_error_cases"
min = 44

# Power at 1.2 GHz, as in 1.4
[[goal]]
figure = "power_mw"
max = 95.0
