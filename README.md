# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros. One layout
serves two speed grades, 1.2 GHz and 1.0625 GHz, both closed at SS (0.63 V,
100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre](doc/layout.png)

The picture is the routed layout of version 1.3 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins), drawn by
`scripts/layout_picture.py` from its DEF.

**Status: version 1.3 is signed off in both grades (release run on `12159f4`, SIGNOFF PASS for the 1.2 GHz and the 1.0625 GHz configurations).** Version 1.3 closes the RTL of 1.2 at 1.2 GHz, with the pins, outline, function and cycle counts of 1.2, and the same layout signs off at 1.0625 GHz against the original limits. It is a new implementation from the RTL (`doc/release-notes.rst`, `runs/speed-1v3.rst`).

## Releases

Tags do not reach every copy of the repository, so each release is named by
its commits. A release builds and signs off from its release commit with
`git checkout COMMIT` and `make signoff`; the release run is the run that
signed it off.

| Release | Release commit | Release run's commit | What it is |
|---|---|---|---|
| 1.3 | `2daa592` | `12159f4` | 1.2 GHz speed grade, also signed off at 1.0625 GHz, pin-compatible with 1.2 |
| 1.2 | `6d9c5e9` | `e54cd89` | power recovery, pin-compatible with 1.1 |
| 1.1 | `53b9940` | `a324711` | saturating status counters, a functional ECO on 1.0 |
| 1.0 | `a5f277f` | `684cad3` | first release |

## Targets and results

Figures are from the release run on commit `12159f4` (`make signoff
SIGNOFF_ARGS=--release` in a fresh clone, 8 threads, 6 jobs, SIGNOFF PASS
for both configurations with the record compared, `runs/release-1v3.rst`)
and the own checks that `make signoff` ran after it, all of which passed.
They equal those of the whole run with `--record` of the 1.2 GHz grade on
`dd192e4`, whose final DEF is the same file.
Bench figures come from `+test=workload`. The 1.2 column is its release run
on `e54cd89`.

| Target | Limit | 1.2 | 1.3 at 1.2 GHz | 1.3 at 1.0625 GHz | Source |
|---|---|---|---|---|---|
| setup slack, `func`, SS | at least 0 at the grade's period | +15.6 ps at 941 ps | +11.1 ps at 833 ps | +119.1 ps at 941 ps | sign-off slack |
| hold slack, both modes, all corners | at least 0 | +4.4 ps at FF | +7.9 ps at FF | +7.9 ps at FF | sign-off slack |
| power at TT, `func`, workload | at most 95.0 mW (1.2 GHz), 103.0 mW (1.0625 GHz) | 78.89 mW | 85.36 mW | 79.76 mW | sign-off power |
| core port budgets | ingress, commands, results | 380, 420, 470 ps | 337, 372, 417 ps | 380, 420, 470 ps | sign-off sdc |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 | 16 of 16 | 16 of 16 | sign-off clocks |
| clock insertion delay, `clk` | at most 350 ps | SS 241.2 to 304.2, FF 157.2 to 206.1 ps | SS 249.1 to 300.6, FF 161.4 to 196.4 ps (one layout) | | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 63.0, FF 48.8 ps | SS 51.5, TT 36.9, FF 34.9 ps (one layout) | | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 19.9, FF 16.9 ps | SS 22.1, FF 12.0 ps (one layout) | | own, `make clock-report` |
| ready outputs' setup slack at SS, 833 ps (`cmd_ready`, `s_axis_re_tready`) | at least 1.2's | 127.7, 117.5 ps | 153.8, 129.8 ps | | own, `make ready-outputs` |
| SLVT share of routed cells | at most 32% | 2.80% | 5.99% (SLVT cells on worst paths by class in `runs/speed-1v3.rst`) | | own, `make slvt-share`, `make path-classes` |
| SS leakage of the routed layout | reported against 1.2 | 2.256 mW | 2.430 mW (+7.7%) | | own, `make leakage-report` |
| hold buffers, area, power | reported against 1.2 | 22,765, 1,878 um2, 0.642 mW | 7,510, 619 um2, 0.334 mW | | own, `make hold-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | sign-off electrical |
| pass lane cycles, symbol cycles, update latency | 1,637, 9,000, 20 | 1,632, 8,767, 17 | 1,632, 8,768, 17 (one symbol cycle more with the bench's core clock at 833 ps, same RTL) | 1,632, 8,767, 17 | sign-off goals, bench |
| ports, pin shapes, pin order, outline against 1.2 | unchanged | | 4 of 4 | 4 of 4 | sign-off frozen |
| die, aspect ratio | 68,290 to 68,292 um2, 1.4 | 68,290.8 um2, 1.4 | 68,290.8 um2, 1.4 | 68,290.8 um2, 1.4 | sign-off goals |
| utilization, synthesized area with scan flops plus macros | 46% at RTL freeze, then falling | 44.02% | 44.27% | | own, `make layout-check` |
| standard cells | at most 212,000 | 90,529 synthesized | 91,733 synthesized | | sign-off size |
| static IR drop | at most 3% per rail | 1.03% | 1.10% | 0.98% | sign-off ir (estimate: SRAM power from the limits) |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | pass | sign-off drc, lvs, routing |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,545 and 85 | 3,544 to 3,545 and 85, walked by clock leaf, shift passes | | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5%, 97.4% | 99.5%, 97.4% | | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | | sign-off mutants |
| same function as 1.2 | registers paired | | EQUIVALENT | | own, `make speed-equiv` |
| clock gates' closing rules, table write against setup, scan-mode reset and change, reset select proof | as the specification | pass | pass | | own checks |
| LEF abstract, route trial, Liberty views | as 1.2 | pass | 0 faults, 387 of 387 nets, within 4.5 ps | | own checks |

## What is closed and what is open

Closed: the timing of 1.2 at 833 ps by path class (`runs/timing-1v2-at-833ps.rst`); the timing plan in the specification ("Speed grades"); the 1.3 layout with the scan chains walked by clock leaf (`runs/speed-1v3.rst`); both sign-off configurations with the frozen pins and outline of 1.2; every own check; the table write collision test (design review P10), the reset select proofs and the scan-mode change test; the proof against 1.2; the integration notes for both grades; the release run (`runs/release-1v3.rst`); CI (`.ci/run` in a fresh clone of `10eb469` passed 17 of 17 in 20.9 minutes, about 11.5 without the early checks of the 1.0625 GHz grade, which then left CI, `runs/ci-time.rst`).

Open: nothing. Nothing stands in `signoff/pending`.

Known and listed: the worst setup paths at 833 ps are the tap rotators' and
lanes' multipliers, which the post-route RVT swap leaves near its 15 ps floor
on the flow's extraction by design; SS leakage is 7.7% above 1.2's; 2,815
hold buffers still serve the SRAM inputs' 50 ps of hold, and an earlier SRAM
clock was not tried; the mutant survivors traced in `doc/verification.rst`;
SRAM timing, power and IR drop rest on typical-only views and the
requirements' power figures (estimates).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate
the vectors), `patch` and `git`, and the four tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step. Yosys and SymbiYosys run the reset select proof.

```
make test            # what CI runs: the bench of the 1.2 GHz grade with coverage and mutants beside the
                     # flow to placement with its checks, equivalence, early sign-off, own cases
make early-1062      # early sign-off of the 1.0625 GHz grade on the placed layout
make final           # synthesis to GDS at 833 ps, with the post-route ECO stage (make eco)
make release-1v2     # release 1.2 rebuilt from its commit in build/release_1v2, for the frozen checks
make views           # hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, SDC (one set for both grades)
make speed-equiv     # the synthesized netlist against the synthesized 1.2 netlist, registers paired
make path-classes    # endpoints of 1.2 and this layout at 833 ps by path class
make leakage-report  # SS leakage of this layout against 1.2's
make signoff         # everything from a clean checkout: 1.2 rebuild, layout, views, sign-off of both
                     # grades, own checks
make model           # the reference model's own checks
```

`make signoff` took 141 minutes on 15 cores for the 1.3 release run in a
fresh clone (`THREADS=8`, `SIGNOFF_JOBS=6`), about 60 of them in each grade's
sign-off run, with the 1.2 rebuild and the 1.3 layout started side by side. `SIGNOFF_JOBS` is 4 by default, and `SIGNOFF_ARGS` is
`--record` by default and `--release` for a release run. Stages rerun only
when the content of their inputs changes. Results go to `build/`, which is
not committed. CI (`.ci/run`, which calls `make test`) runs the bench lane
beside the flow lane (`runs/ci-time.rst`).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, counter saturation bench, clock gate and power gate checks, scan shift, scan-mode reset and scan-mode change tests, reset select proof, table write collision test, generated vectors in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes, `func` for both grades |
| `design.json`, `designs/` | the design's files and clocks for the 1.2 GHz grade, and for the 1.0625 GHz grade |
| `flow/` | layout configuration and hook scripts by stage, the pin list of 1.2, and the post-route ECO stage in `flow/eco/` |
| `scripts/` | layout, view, LEF, scan chain, clock, Vt, leakage, power, hold, path class and picture scripts |
| `signoff/` | sign-off configurations of both grades, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
