# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros, closed at
1.0625 GHz at SS (0.63 V, 100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre](doc/layout.png)

The picture is the routed layout of version 1.2 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins), drawn by
`scripts/layout_picture.py` from its DEF.

**Status: version 1.2 is signed off (release run on `e54cd89`, SIGNOFF PASS).** Version 1.2 lowers the power at the sustained workload
from 114.47 mW to 78.89 mW with clock gates on the SRAM clock pins and on
the register groups that hold still, with the function, cycle counts, pins
and outline of 1.1 (`doc/release-notes.rst`, `runs/power-1v2.rst`). It is a
new implementation from the RTL.

## Releases

Tags do not reach every copy of the repository, so each release is named by
its commits. A release builds and signs off from its release commit with
`git checkout COMMIT` and `make signoff`; the release run is the run that
signed it off.

| Release | Release commit | Release run's commit | What it is |
|---|---|---|---|
| 1.2 | `6d9c5e9` | `e54cd89` | power recovery, pin-compatible with 1.1 |
| 1.1 | `53b9940` | `a324711` | saturating status counters, a functional ECO on 1.0 |
| 1.0 | `a5f277f` | `684cad3` | first release |

## Targets and results

Figures are from the release run on commit `e54cd89` (`make signoff
SIGNOFF_ARGS=--release` in a fresh clone, 8 threads, 6 jobs, SIGNOFF PASS
with the record compared, `runs/release-1v2.rst`) and the own checks that
`make signoff` ran after it, all of which passed. They equal those of the
whole run with `--record` on `8629e06`, whose final DEF is the same file.
Bench figures come from `+test=workload`.

| Target | Limit | 1.1 | 1.2 | Source |
|---|---|---|---|---|
| power at TT, `func`, workload | at most 103.0 mW (1.2 goal) | 114.47 mW | 78.89 mW | sign-off power |
| SS leakage of the routed layout | at most 1.1's | 2.398 mW | 2.256 mW | own, `make leakage-report` |
| setup slack, `func`, SS | at least 0 | +23.9 ps | +15.6 ps | sign-off slack |
| hold slack, both modes, all corners | at least 0 | +8.6 ps at FF | +4.4 ps at FF | sign-off slack |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 | 16 of 16, skew 60.3 ps, slew 37.3 ps | sign-off clocks |
| clock insertion delay, `clk` | at most 350 ps | SS 232.9 to 275.4 ps | SS 241.2 to 304.2, FF 157.2 to 206.1 ps | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 42.5 ps | SS 63.0, TT 48.3, FF 48.8 ps | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 16.9 ps | SS 19.9, FF 16.9 ps | own, `make clock-report` |
| ready outputs' setup slack at SS (`cmd_ready`, `s_axis_re_tready`) | at least 1.1's | 111.1, 105.9 ps (1.0: 159.1, 156.1) | 187.7, 182.5 ps | own, `make ready-outputs` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 | 13 of 13 | sign-off electrical |
| pass lane cycles, symbol cycles, update latency | 1,637, 9,000, 20 | 1,632, 8,767, 17 | 1,632, 8,767, 17 | sign-off goals, bench |
| ports, pin shapes, pin order, outline against 1.1 | unchanged | | 4 of 4 | sign-off frozen |
| die, aspect ratio | 68,290 to 68,292 um2, 1.4 | 68,290.8 um2, 1.4 | 68,290.8 um2, 1.4 | sign-off goals |
| utilization, synthesized area with scan flops plus macros | 46% at RTL freeze, then falling | 45.98% | 44.02% | own, `make layout-check` |
| standard cells | at most 212,000 | 105,846 synthesized | 90,529 synthesized | sign-off size |
| static IR drop | at most 3% per rail | 1.51% | 1.03% (estimate: SRAM power from the limits) | sign-off ir |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | sign-off drc, lvs, routing |
| SLVT share of routed cells | at most 32% | 4.45% | 2.80% | own, `make slvt-share` |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,545 and 85 | 3,544 to 3,545 and 85, shift passes | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5%, 97.5% | 99.5%, 97.4% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26, 16 | 26 of 30, 16 of 20 | sign-off mutants |
| same function as 1.1 | registers paired, gates as enables | | EQUIVALENT | own, `make power-equiv` |
| new clock gates' closing rules | both directions | | 233 gates, 12 runs, pass | own, `make power-gate-check` |
| core reset and ready outputs in scan mode | as the specification | | pass | own, `make scan-reset-check` |
| LEF abstract, route trial, Liberty views | as 1.1 | pass | 0 faults, 387 of 387 nets, within 2.75 ps | own checks |

## What is closed and what is open

Closed: the power plan with its measurement of 1.1 (`runs/power-1v1.rst`)
and its design review (`doc/design_review.rst`, cases P1 to P12); the RTL
of 1.2 with 233 clock gates and the ready outputs' own reset copy; the locked
bench on the RTL and both netlists; the power gate checks; the paired proof
against 1.1; the layout with the pins of 1.1, LVT branches below the gates
and the leakage swap; every own check; the scan-mode reset test; the integration notes; the
release run (`runs/release-1v2.rst`); CI (`.ci/run` in a fresh clone of
`769a3b8` with an empty HOME: 13 passed, 0 failed in 10.2 minutes).

Open: nothing. Nothing stands in `signoff/pending`.

Known and listed: the mutant survivors traced in `doc/verification.rst`
(new in 1.2: 28, the scan bypass input of the ready outputs' reset copy,
which the scan-mode reset test catches, and 99, the reset of `read_delay`,
which sign-off now sets aside and which changes nothing after a reset of the
specified length); hold at FF is +4.4 ps, against +8.6 ps in 1.1;
SRAM timing, power and IR drop rest on typical-only views and the
requirements' power figures (estimates); the SRAM saving lies in the clock
term of the macros' stand-in Liberty (`runs/power-1v2.rst`).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate
the vectors), `patch` and `git`, and the four tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.

```
make test            # what CI runs: the bench with coverage and mutants beside the flow to
                     # placement with its checks, equivalence, early sign-off, model checks, own cases
make final           # synthesis to GDS, with the post-route ECO stage (make eco)
make release-1v1     # release 1.1 rebuilt from its commit in build/release_1v1, for the frozen pins
make views           # hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, SDC
make power-equiv     # the synthesized netlist against a synthesis of the 1.1 sources, registers paired
make leakage-report  # SS leakage of this layout against 1.1's
make signoff         # everything from a clean checkout: 1.1 rebuild, layout, views, sign-off, own checks
make model           # the reference model's own checks
```

`make signoff` took 89 minutes on 15 cores for the 1.2 release run in a
fresh clone (`THREADS=8`, `SIGNOFF_JOBS=6`), 62 of them in the sign-off run. `SIGNOFF_JOBS` is 4 by default, and `SIGNOFF_ARGS` is `--record`
by default and `--release` for a release run. Stages rerun only when the
content of their inputs changes. Results go to `build/`, which is not
committed. CI (`.ci/run`, which calls `make test`) runs the bench lane beside
the flow lane (`runs/ci-time.rst`).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, counter saturation bench, clock gate and power gate checks, scan shift and scan-mode reset tests, generated vectors in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout configuration and hook scripts by stage, the pin list of 1.1, and the post-route ECO stage in `flow/eco/` |
| `scripts/` | layout, view, LEF, scan chain, clock, Vt, leakage, power and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
