include = ["signoff/srs_tracker.limits.toml", "signoff/srs_tracker.common.toml"]
design = "$build/eco_1v6/src/design_1062.json"

# Build folder, the Makefile's BUILD
[vars]
build = "build"

# Release 1.6 at 1.0625 GHz, on the layout of the 1.2 GHz grade
[files]
synth = "$build/eco_1v6/synth/srs_tracker.v"
def = "$build/flow/results/asap7/srs_tracker/eco_1v6/6_final.def"
gds = "$build/flow/results/asap7/srs_tracker/eco_1v6/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal-only change of release 1.5
# Release 1.6 is the 1.5 layout with the abandoned-access change built from
# spare cells that 1.5 left free and wired above M1. Every cell keeps its
# master and place, fill and taps included, M1 is held, and the ports, pin
# shapes, pin order and outline are those of 1.5. The start is the final DEF
# of 1.5, which make rebuilds from the main sources and eco/.
[frozen]
start = "$build/flow/results/asap7/srs_tracker/eco_1v5/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the 1.0625 GHz grade of release 1.6, which ends an access that an AHB-Lite reset abandons without its write, in the metal layers above M1 alone, from spare cells of the 1.5 layout"

# ECO targets
# No cell may change. The change list changes 15 nets, which are routed
# again; the ceiling leaves room for the router to move as many neighbours.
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
max = 30

# Case benches, from the patched copy
[[extra_bench]]
top = "last_error_tb"
files = ["$build/eco_1v6/src/tb/ahb_master.sv", "$build/eco_1v6/src/tb/context_model.sv",
         "$build/eco_1v6/src/tb/result_monitor.sv", "$build/eco_1v6/src/tb/stream_source.sv",
         "$build/eco_1v6/src/tests/last_error/last_error_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "fabric_reset_tb"
files = ["$build/eco_1v6/src/tb/ahb_master.sv", "$build/eco_1v6/src/tb/context_model.sv",
         "$build/eco_1v6/src/tb/result_monitor.sv", "$build/eco_1v6/src/tb/stream_source.sv",
         "$build/eco_1v6/src/tests/fabric_reset/fabric_reset_tb.sv"]
plusargs = ["+seed=1"]

[[goal]]
figure = "bench_last_error_cases"
min = 44

# Power, as the goal of release 1.2
[[goal]]
figure = "power_mw"
max = 103.0
