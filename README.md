# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros. One layout
serves two speed grades, 1.2 GHz and 1.0625 GHz, both closed at SS (0.63 V,
100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre, spare groups in magenta, the spares used by 1.5 and 1.6 in cyan](doc/layout.png)

The picture is the routed layout of version 1.6 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins, spare groups in magenta, the 63
spares that 1.5 and 1.6 use in cyan), drawn by `scripts/layout_picture.py
--mark spare_ --highlight` from its DEF and spare list.

**Status: version 1.6 is made, and the sign-off command does not sign it
off.** In the release run on `1dbd0c8` every check of both configurations passed except two, each listed in `signoff/pending` with a reason that starts with 'tool:' (the frozen check's M1 item and the goal on the LAST_ERROR test's FIGURE line), so with `--release` the verdict of both is SIGNOFF FAIL (`runs/release-1v6.rst`). Of the own checks, `make ready-outputs` fails by 4.4 ps, a move of the constraints' reference register and not of the outputs' paths; every other own check passed. Version 1.6 mends the first register access after a
fabric reset: an access that `hresetn` abandons while the core holds its
write no longer answers the next access. It is a metal-only change of the
1.5 layout with 4 spare cells and 11 rewired pins, every cell in its place,
and the masks of M2 to M6 and V1 to V5 changed (`doc/release-notes.rst`,
`runs/eco-1v6.rst`). Main's RTL, constraints and flow are those of 1.4; the
changes of 1.5 and 1.6 are patches in `eco/` that make applies to copies.

## Releases

Tags do not reach every copy of the repository, so each release is named by
its commits. A release builds and signs off from its release commit with
`git checkout COMMIT` and `make signoff`; the release run is the run that
signed it off.

| Release | Release commit | Release run's commit | What it is |
|---|---|---|---|
| 1.6 | `c83ce15` | `1dbd0c8` | an access abandoned by `hresetn` ends without its unmade write, a metal-only change of 1.5, both grades |
| 1.5 | `98e17d7` | `fe12cd0` | `LAST_ERROR` register, a metal-only change of 1.4 on its spares, both grades |
| 1.4 | `679c84a` | `e81b2e8` | spare cells for metal-only changes, both grades, pin-compatible with 1.3 |
| 1.3 | `2daa592` | `12159f4` | 1.2 GHz speed grade, also signed off at 1.0625 GHz, pin-compatible with 1.2 |
| 1.2 | `6d9c5e9` | `e54cd89` | power recovery, pin-compatible with 1.1 |
| 1.1 | `53b9940` | `a324711` | saturating status counters, a functional ECO on 1.0 |
| 1.0 | `a5f277f` | `684cad3` | first release |

Releases 1.4 and 1.5 are still built by main: the final DEF of `make final`
is the 1.4 record's (sha256 `24110db8...`), the 1.5 ECO on it gives the 1.5
record's (`0886e97b...`), and the 1.6 ECO starts from that. The sign-off
configurations of 1.5 (`signoff/srs_tracker_1v5*.toml`) and 1.4 stay in the
tree and are run from their release commits; main's `make signoff` runs
those of 1.6.

## Targets and results

Figures of 1.6 are from the release run on commit `1dbd0c8` (`make signoff
SIGNOFF_ARGS=--release` in a fresh clone, 8 threads, 6 jobs, record compared,
`runs/release-1v6.rst`) and the own checks that `make signoff` ran after it,
and the ECO figures from `runs/eco-1v6.rst`. Bench figures come from
`+test=workload`. The 1.5 columns are its release run on `fe12cd0`.

| Target | Limit | 1.5 at 1.2 GHz | 1.5 at 1.0625 GHz | 1.6 at 1.2 GHz | 1.6 at 1.0625 GHz | Source |
|---|---|---|---|---|---|---|
| setup slack, `func`, SS | at least 0 at the grade's period | +25.6 ps at 833 ps | +124.1 ps at 941 ps | +25.6 ps at 833 ps | +124.1 ps at 941 ps | sign-off slack |
| hold slack, both modes, all corners | at least 0 | +6.0 ps at FF | +6.0 ps at FF | +6.0 ps at FF | +6.0 ps at FF | sign-off slack |
| power at TT, `func`, workload | at most 95.0 mW (1.2 GHz), 103.0 mW (1.0625 GHz) | 84.92 mW | 79.36 mW | 84.92 mW | 79.36 mW | sign-off power |
| static IR drop | at most 3% per rail | 1.07% | 0.95% | 1.07% | 0.95% | sign-off ir (estimate: SRAM power from the limits) |
| cells changed against the previous release: added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| nets rerouted against the previous release | at most 200 (1.5), 30 (1.6) | 172 | 172 | 15 | 15 | sign-off frozen |
| base layers, ports, pins, pin order, outline | unchanged against the previous release | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | sign-off frozen |
| M1 unchanged | M1 held | M1 drawing 0 of 1,368,125 polygons differ; sign-off's item open (**tool:** row) | (one layout) | the same against 1.5; sign-off's item open (**tool:** row) | (one layout) | own, `make mask-compare` |
| masks that change | metal and via only | M2 to M7, V1 to V6 | | M2 to M6, V1 to V5 | | own, `make mask-compare` |
| first access after a fabric reset | its own answer | fails (held write: write lost, read gives 0) | | fabric reset test 199 checks (833 ps) and 214 (941 ps) on the RTL, 199 on its synthesis and the routed netlist; register handshake bench 1,952 trials in each of six runs | | own, `make fabric-reset-*`, `make handshake-reset-*` |
| LAST_ERROR test | passes, fails on 1.4 | 44 of 44; fails a to g on 1.4 | | 44 of 44 on the patched RTL, its synthesis and the routed netlist; sign-off's FIGURE goal open (**tool:** row) | | own, `make last-error-*` |
| same function as the patched RTL | registers paired | EQUIVALENT before and after layout | | EQUIVALENT before and after layout | | own, `make eco-1v6-patch-equiv`, `eco-1v6-routed-equiv`; sign-off equiv and rtl |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | sign-off clocks |
| clock insertion delay, `clk` | at most 350 ps | SS 243.8 to 300.2, FF 160.4 to 193.3 ps | (one layout) | SS 243.8 to 300.2, FF 160.4 to 193.3 ps | (one layout) | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 56.4, TT 39.6, FF 32.9 ps | | SS 56.4, TT 39.6, FF 32.9 ps; 120 unused spare flops are no sinks | | own, `make clock-report` |
| ready outputs' setup slack at SS, 833 ps (`cmd_ready`, `s_axis_re_tready`) | at least the previous release's | 152.1, 125.5 ps | | **miss**: 147.7, 121.1 ps; same arrival, the SDC's reference register moved (see below) | | own, `make ready-outputs` against 1.5 |
| SLVT share of routed cells | at most 32% | 6.57% | | 6.57% | | own, `make slvt-share` |
| SS leakage of the routed layout | reported against the previous release | 2.488 mW | | 2.488 mW | | own, `make leakage-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 | sign-off electrical |
| pass lane cycles, symbol cycles, update latency | 1,637, 9,000, 20 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | sign-off goals, bench |
| utilization | at most 46% | 44.27% without spares, 44.73% with them | | 44.27%, 44.73% | | own, `make layout-final-check` |
| standard cells | at most 212,000 | 91,665 synthesized (patched RTL), 111,333 placed | | 91,965 synthesized (patched RTL), 111,333 placed | | sign-off size |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | pass | pass | sign-off drc, lvs, routing |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,547 and 85 | | as 1.5, shift passes | | own, `make scan-shift`, `make layout-final-check` |
| line and branch coverage | at least 90% | 99.5%, 97.4% | | 99.5%, 97.4% (locked bench alone; 97.6% of branches with the extra benches) | | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | | 26 of 30, 16 of 20 (15 of 20 in the working run, where mutant 92 was not set aside) | | sign-off mutants |
| LEF pins, Liberty arcs | as the previous release | pins identical, same 637 arcs | | pins identical to 1.5's, same 637 arcs, no table value moved by more than 0.01 | | own, `make views-compare` |
| clock gates' closing rules, table write against setup, scan-mode reset and change, reset select proof, four-state run | as the specification | pass, on the patched RTL | | pass, on the patched RTL | | own checks |
| LEF abstract, route trial, Liberty views | as before | pass | | pass | | own checks |

## What is closed and what is open

Closed: the change in `eco/abandoned_access.patch` with the fabric reset test
and the register handshake bench, and the specification's and interface
document's reset rules; a fresh review of the change, whose two faults were
fixed (`doc/design_review.rst`); the change on the spares
(`eco/abandoned_access.eco`), proved equal to the patched synthesis before
and after layout; the metal-only ECO stage on the 1.5 database (8 s, 15
nets); both sign-off configurations; the mask comparison; the views and
their comparison with 1.5; sixteen corrections of the documents where they
differed from the design; the release run; CI `.ci/run` in a fresh clone of
`abff031` with an empty HOME passed 22 of 22 in 667 s (`runs/ci-time.rst`).

Open, in `signoff/pending` with reasons that start with 'tool:': the frozen
check's M1 item, which counts each V1 via as an M1 change although the M1
drawing is unchanged (`make mask-compare` stands in), and the goal on the
LAST_ERROR test's FIGURE line, which sign-off does not take from an extra
bench (`make last-error-*` stands in). Both were tried again with signoff
1.6d and failed as before. The requirement was SIGNOFF PASS in full in both
grades; the release run's verdict is SIGNOFF FAIL in both, on these two items alone, and `make signoff` exits non-zero on that verdict (`scripts/signoff_verdict.py` accepts PASS, or OPEN on 'tool:' rows alone).

Miss: `make ready-outputs` gives `cmd_ready` and `s_axis_re_tready` 147.7 and
121.1 ps against 1.5's 152.1 and 125.5 ps. Their paths and arrivals are
unchanged; the port delays count from the register whose clock arrives
nearest the mean, and the ECO's new wires moved 912 clock arrivals by at most
0.021 ps, so that register changed, and with it the common clock path that
the timer credits back (16.5 ps against 11.3 ps). The check is unchanged and
fails, so `make signoff` exits non-zero on it too.

Known and listed: the fabric reset test reaches two bands of phase between
the clocks at 941 ps (the register handshake bench covers the phases, on the
RTL alone); no test starts a transfer while `hresetn` is still low; the
mutant survivor 99 of 1.6 (a lost reset that no test within the interface can see) was set aside in earlier runs and is a survivor again; from 1.5, the long
legs of `LAST_ERROR` (128 and 104 to 157 um, over 200 ps of slack), chains of
3,544 to 3,547 flops, the nearly used-up OAI21 spares by the core registers,
and the LAST_ERROR test's switch pinned at the counters' offset; from 1.4,
5% of the logic cells beyond one spare level's reach, 493 dense-unit
endpoints that cannot take a spare level at 833 ps, 2,625 SRAM-input hold
buffers, and SRAM timing, power and IR drop on typical-only views and the
requirements' power figures (estimates).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate
the vectors), `patch` and `git`, and the four tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step. Yosys and SymbiYosys run the reset select proof.

```
make test              # what CI runs: the bench of the 1.6 configuration (1.2 GHz) on the patched copy, with
                       # coverage and mutants and both case benches as extra benches, beside the flow to
                       # placement with its checks, equivalence, early sign-off and own cases
make final             # release 1.4: synthesis to GDS at 833 ps with the spare groups and the post-route stage
make eco-1v5-final     # release 1.5: eco/last_error.patch on a copy, its change on the 1.4 database
make eco-1v6-src       # the sources copied to build/eco_1v6/src with both patches of eco/ applied
make eco-1v6-patch     # the change of eco/abandoned_access.eco on the free spares of 1.5, as a change list
make eco-1v6-patch-equiv   # the 1.5 netlist with the change against the patched synthesis
make eco-1v6-final     # release 1.6: the metal-only ECO stage on the 1.5 database, report and GDS
make eco-1v6-routed-equiv  # the routed 1.6 netlist against the patched synthesis, registers paired
make fabric-reset-rtl  # the fabric reset test; also -synth, -routed, and -1v5, which must fail on 1.5
make handshake-reset-rtl   # the register handshake bench, six runs; -1v5-rtl must fail on 1.5
make last-error-rtl    # the LAST_ERROR test; also -synth, -routed, and -1v4, which must fail on 1.4
make mask-compare      # the GDS of 1.5 and 1.6 layer by layer; fails if a base layer or M1 differs
make views             # hand-off views of 1.6 in build/views: GDS, LEF, Liberty at SS, TT and FF,
                       # netlist, SPEF, SDC, spare list with the used spares marked
make views-compare     # the 1.5 views rebuilt in build/views_previous, LEF pins and Liberty arcs compared
make signoff           # everything from a clean checkout: 1.4 layout, both ECOs, views, sign-off of both
                       # grades of 1.6, own checks; the configurations of 1.5 and 1.4 are not run
make model             # the reference model's own checks
```

`make signoff` took 144 minutes for the 1.6 release run in a fresh clone
(`THREADS=8`, `SIGNOFF_JOBS=6`). `SIGNOFF_JOBS` is 4 by default, and
`SIGNOFF_ARGS` is `--record` by default and `--release` for a release run.
Stages rerun only when the content of their inputs changes. Results go to
`build/`, which is not committed. CI (`.ci/run`, which calls `make test`)
runs the bench lane beside the flow lane (`runs/ci-time.rst`).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `eco/` | the changes of 1.5 and 1.6: RTL patches with their tests (`last_error.patch`, `abandoned_access.patch`), the changes on the spares (`last_error.eco`, `abandoned_access.eco`), the spare assignment (`spare_patch.py`), the ECO stage (`metal_eco.tcl`) and the netlist comparison of the 1.1 ECO (`cone_copy.py`) |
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
