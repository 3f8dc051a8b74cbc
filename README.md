# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros. One layout
serves two speed grades, 1.2 GHz and 1.0625 GHz, both closed at SS (0.63 V,
100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre, spare groups in magenta, the spares used by 1.5 in cyan](doc/layout.png)

The picture is the routed layout of version 1.5 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins, spare groups in magenta, the 59
spares that 1.5 uses in cyan), drawn by `scripts/layout_picture.py --mark
spare_ --highlight` from its DEF and spare list.

**Status: version 1.5 is made, and the sign-off command does not sign it
off.** In the release run on `fe12cd0` every check of both configurations
passed except two, each listed in `signoff/pending` with a reason that
starts with 'tool:': the frozen check's M1 item, which counts each V1 via as
an M1 change although the M1 drawing is unchanged, and the goal on the new
test's FIGURE line, which sign-off does not take from an extra bench. With
`--release` nothing may be open, so the verdict of both is SIGNOFF FAIL
(`runs/release-1v5.rst`); the own checks that stand in for the two items
passed. Version 1.5 adds the `LAST_ERROR` register as a metal-only change of
the 1.4 layout: 59 spare cells and 13 rewired pins, every cell in its place,
the masks of M2 to M7 and V1 to V6 changed (`doc/release-notes.rst`,
`runs/eco-1v5.rst`). Main's RTL, constraints and flow are those of 1.4; the
change is a patch in `eco/` that make applies to a copy.

## Releases

Tags do not reach every copy of the repository, so each release is named by
its commits. A release builds and signs off from its release commit with
`git checkout COMMIT` and `make signoff`; the release run is the run that
signed it off.

| Release | Release commit | Release run's commit | What it is |
|---|---|---|---|
| 1.5 | `98e17d7` | `fe12cd0` | `LAST_ERROR` register, a metal-only change of 1.4 on its spares, both grades |
| 1.4 | `679c84a` | `e81b2e8` | spare cells for metal-only changes, both grades, pin-compatible with 1.3 |
| 1.3 | `2daa592` | `12159f4` | 1.2 GHz speed grade, also signed off at 1.0625 GHz, pin-compatible with 1.2 |
| 1.2 | `6d9c5e9` | `e54cd89` | power recovery, pin-compatible with 1.1 |
| 1.1 | `53b9940` | `a324711` | saturating status counters, a functional ECO on 1.0 |
| 1.0 | `a5f277f` | `684cad3` | first release |

Release 1.4 is still built by main: its final DEF from `make final` is the
1.4 record's (sha256 `24110db8...`), and the 1.5 ECO starts from it.

## Targets and results

Figures of 1.5 are from the release run on commit `fe12cd0` (`make signoff
SIGNOFF_ARGS=--release` in a fresh clone, 8 threads, 6 jobs, record compared,
`runs/release-1v5.rst`) and the own checks that `make signoff` ran after it,
and the ECO figures from `runs/eco-1v5.rst`. Bench figures come from
`+test=workload`. The 1.4 columns are its release run on `e81b2e8`.

| Target | Limit | 1.4 at 1.2 GHz | 1.4 at 1.0625 GHz | 1.5 at 1.2 GHz | 1.5 at 1.0625 GHz | Source |
|---|---|---|---|---|---|---|
| setup slack, `func`, SS | at least 0 at the grade's period | +25.5 ps at 833 ps | +121.8 ps at 941 ps | +25.6 ps at 833 ps | +124.1 ps at 941 ps | sign-off slack |
| hold slack, both modes, all corners | at least 0 | +6.1 ps at FF | +6.1 ps at FF | +6.0 ps at FF | +6.0 ps at FF | sign-off slack |
| power at TT, `func`, workload | at most 95.0 mW (1.2 GHz), 103.0 mW (1.0625 GHz) | 84.90 mW | 79.35 mW | 84.92 mW | 79.36 mW | sign-off power |
| static IR drop | at most 3% per rail | 1.07% | 0.95% | 1.07% | 0.95% | sign-off ir (estimate: SRAM power from the limits) |
| cells changed against 1.4: added, removed, resized, moved | 0 | | | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| nets rerouted against 1.4 | at most 200 | | | 172 | 172 | sign-off frozen |
| base layers, ports, pins, pin order, outline | unchanged against 1.4 | | | 5 of 5 | 5 of 5 | sign-off frozen |
| M1 unchanged | M1 held | | | M1 drawing 0 of 1,368,125 polygons differ; sign-off's item open (**tool:** row) | (one layout) | own, `make mask-compare` |
| masks that change | metal and via only | | | M2 to M7, V1 to V6 | | own, `make mask-compare` |
| LAST_ERROR test | passes on 1.5, fails on 1.4 | | | 44 of 44 on the patched RTL, its synthesis and the routed netlist; fails a to g on 1.4; sign-off's FIGURE goal open (**tool:** row) | | own, `make last-error-*` |
| same function as the patched RTL | registers paired | | | EQUIVALENT before and after layout | | own, `make eco-1v5-patch-equiv`, `eco-1v5-routed-equiv`; sign-off equiv and rtl |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | sign-off clocks |
| clock insertion delay, `clk` | at most 350 ps | SS 243.9 to 300.2, FF 160.4 to 193.3 ps | (one layout) | SS 243.8 to 300.2, FF 160.4 to 193.3 ps | (one layout) | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 56.3, TT 39.6, FF 32.9 ps | | SS 56.4, TT 39.6, FF 32.9 ps; 120 unused spare flops are no sinks | | own, `make clock-report` |
| ready outputs' setup slack at SS, 833 ps (`cmd_ready`, `s_axis_re_tready`) | at least the previous release's | 148.2, 121.7 ps (miss against 1.3) | | 152.1, 125.5 ps | | own, `make ready-outputs` against 1.4 |
| SLVT share of routed cells | at most 32% | 6.57% | | 6.57% | | own, `make slvt-share` |
| SS leakage of the routed layout | reported against 1.4 | 2.489 mW | | 2.488 mW | | own, `make leakage-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 | sign-off electrical |
| pass lane cycles, symbol cycles, update latency | 1,637, 9,000, 20 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | sign-off goals, bench |
| utilization | at most 46% | 44.27% without spares, 44.73% with them | | 44.27%, 44.73% | | own, `make layout-final-check` |
| standard cells | at most 212,000 | 91,733 synthesized | | 91,665 synthesized (patched RTL), 111,333 placed | | sign-off size |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | pass | pass | sign-off drc, lvs, routing |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,545 and 85 | | 3,544 to 3,547 and 85, the 8 new flops spliced, shift passes | | own, `make scan-shift`, `make layout-final-check` |
| line and branch coverage | at least 90% | 99.5%, 97.4% | | 99.5%, 97.4% (locked bench alone; the extra bench does not count at a release) | | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | | 26 of 30, 16 of 20 | | sign-off mutants |
| LEF pins, Liberty arcs | as 1.4 | | | pins identical, same 637 arcs; `ahb_haddr` setup changes by -128 to +12 ps at SS | | own, `make views-compare` |
| clock gates' closing rules, table write against setup, scan-mode reset and change, reset select proof, four-state run | as the specification | pass | | pass, on the patched RTL | | own checks |
| LEF abstract, route trial, Liberty views | as before | pass | | pass | | own checks |

## What is closed and what is open

Closed: the RTL change and its test in `eco/last_error.patch`, the interface
document's register and rules; the ECO plan with its fresh review and fixes
(`runs/eco-1v5.rst`, `doc/design_review.rst`); the change on the spares
(`eco/last_error.eco`), proved equal to the patched synthesis before and
after layout; the metal-only ECO stage (`eco/metal_eco.tcl`, 8 s, 169 nets);
both sign-off configurations; the mask comparison; the views and their
comparison with 1.4; the integration notes; the release run; CI
`.ci/run` in a fresh clone of `37c73a0` with an empty HOME passed 18 of 18 in 589 s, `runs/ci-time.rst`.

Open, in `signoff/pending` with reasons that start with 'tool:': the frozen
check's M1 item, which counts each V1 via as an M1 change although the M1
drawing is unchanged (`make mask-compare` stands in), and the goal on the
test's FIGURE line, which sign-off does not take from an extra bench (`make
last-error-*` stands in; sign-off reports that goal as an error, which the
pending row does not mark). The requirement was SIGNOFF PASS in full in both
grades; the release run's verdict is SIGNOFF FAIL in both, on these two
items alone, and `make signoff` exits non-zero on that verdict
(`scripts/signoff_verdict.py` accepts PASS, or OPEN on 'tool:' rows alone).

Known and listed: the clear leg (128 um) and the eight read legs (104 to
157 um) are longer than the 52 um that the specification gives a buffer
spare, with over 200 ps of slack; the chains on `clk` are 3,544 to 3,547
flops long and four changed their parity; the OAI21 spares by the core
registers are nearly used up (5 left within 31 um); the LAST_ERROR test pins
its clear-meets-record switch at the counters' offset, since the interface
document gives no access cycle; the ready-outputs loss of 1.4 against 1.3
stays a miss of 1.4 and 1.5 is compared with 1.4. From 1.4: 5% of the logic
cells lie beyond one spare level's reach; 493 endpoints in the dense units
cannot take a spare level in series at 833 ps; 2,625 hold buffers serve the
SRAM inputs; SRAM timing, power and IR drop rest on typical-only views and
the requirements' power figures (estimates).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate
the vectors), `patch` and `git`, and the four tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step. Yosys and SymbiYosys run the reset select proof.

```
make test              # what CI runs: the bench of the 1.5 configuration (1.2 GHz) on the patched copy, with
                       # coverage and mutants and the LAST_ERROR test as an extra bench, beside the flow to
                       # placement with its checks, equivalence, early sign-off and own cases
make final             # release 1.4: synthesis to GDS at 833 ps with the spare groups and the post-route stage
make eco-1v5-src       # the sources copied to build/eco_1v5/src with the patches of eco/ applied
make eco-1v5-patch     # the change of eco/last_error.eco on the spares of 1.4, as a change list
make eco-1v5-patch-equiv   # the 1.4 netlist with the change against the patched synthesis
make eco-1v5-final     # release 1.5: the metal-only ECO stage on the 1.4 database, report and GDS
make eco-1v5-routed-equiv  # the routed 1.5 netlist against the patched synthesis, registers paired
make last-error-rtl    # the LAST_ERROR test; also -synth, -routed, and -1v4, which must fail on 1.4
make mask-compare      # the GDS of 1.4 and 1.5 layer by layer; fails if a base layer or M1 differs
make views             # hand-off views of 1.5 in build/views: GDS, LEF, Liberty at SS, TT and FF,
                       # netlist, SPEF, SDC, spare list with the used spares marked
make views-compare     # the 1.4 views rebuilt in build/views_1v4, LEF pins and Liberty arcs compared
make signoff           # everything from a clean checkout: 1.4 layout, the ECO, views, sign-off of both
                       # grades of 1.5, own checks; the 1.4 configurations are not run
make model             # the reference model's own checks
```

`make signoff` took 138 minutes for the 1.5 release run in a fresh clone
(`THREADS=8`, `SIGNOFF_JOBS=6`). `SIGNOFF_JOBS` is 4 by default, and
`SIGNOFF_ARGS` is `--record` by default and `--release` for a release run.
Stages rerun only when the content of their inputs changes. Results go to
`build/`, which is not committed. CI (`.ci/run`, which calls `make test`)
runs the bench lane beside the flow lane (`runs/ci-time.rst`).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `eco/` | the 1.5 change: RTL patch with its test (`last_error.patch`), the change on the spares (`last_error.eco`), the spare assignment (`spare_patch.py`), the ECO stage (`metal_eco.tcl`) and the netlist comparison of the 1.1 ECO (`cone_copy.py`) |
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, counter saturation bench, clock gate and power gate checks, scan shift, scan-mode reset and scan-mode change tests, reset select proof, table write collision test, generated vectors in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes, `func` for both grades |
| `design.json`, `designs/` | the design's files and clocks for the 1.2 GHz grade, and for the 1.0625 GHz grade |
| `flow/` | layout configuration and hook scripts by stage, the spare groups (`spares.tcl`), the pin list of 1.3, and the post-route ECO stage in `flow/eco/` |
| `scripts/` | layout, view, LEF, scan chain, clock, Vt, leakage, power, hold, path class, spare and picture scripts |
| `signoff/` | sign-off configurations of both grades, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, the sign-off figures (`signoff.csv`) and the 1.1 change list that sizes the spares |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
