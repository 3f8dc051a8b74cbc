# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros. One layout
serves two speed grades, 1.2 GHz and 1.0625 GHz, both closed at SS (0.63 V,
100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre, spare groups in magenta](doc/layout.png)

The picture is the routed layout of version 1.4 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins, spare groups in magenta), drawn by
`scripts/layout_picture.py --mark spare_` from its DEF.

**Status: version 1.4 is signed off in both grades (release run on `e81b2e8`, SIGNOFF PASS for the 1.2 GHz and the 1.0625 GHz configurations).** Version 1.4 lays out the RTL and constraints of 1.3 anew with 1,776 spare cells for metal-only changes, with the pins, outline, function and cycle counts of 1.3 (`doc/release-notes.rst`, `runs/spares-1v4.rst`). One own check, the ready outputs' slack against 1.3, is a listed miss (below).

## Releases

Tags do not reach every copy of the repository, so each release is named by
its commits. A release builds and signs off from its release commit with
`git checkout COMMIT` and `make signoff`; the release run is the run that
signed it off.

| Release | Release commit | Release run's commit | What it is |
|---|---|---|---|
| 1.4 | `679c84a` | `e81b2e8` | spare cells for metal-only changes, both grades, pin-compatible with 1.3 |
| 1.3 | `2daa592` | `12159f4` | 1.2 GHz speed grade, also signed off at 1.0625 GHz, pin-compatible with 1.2 |
| 1.2 | `6d9c5e9` | `e54cd89` | power recovery, pin-compatible with 1.1 |
| 1.1 | `53b9940` | `a324711` | saturating status counters, a functional ECO on 1.0 |
| 1.0 | `a5f277f` | `684cad3` | first release |

## Targets and results

Figures are from the release run on commit `e81b2e8` (`make signoff
SIGNOFF_ARGS=--release` in a fresh clone, 8 threads, 6 jobs, SIGNOFF PASS
for both configurations with the record compared, `runs/release-1v4.rst`)
and the own checks that `make signoff` ran after it; the clock report, which
failed there on the unused spare flops, was fixed and run again on the same
layout in the working build, whose final DEF is the same file. Bench figures come from `+test=workload`. The 1.3 columns
are its release run on `12159f4`.

| Target | Limit | 1.3 at 1.2 GHz | 1.3 at 1.0625 GHz | 1.4 at 1.2 GHz | 1.4 at 1.0625 GHz | Source |
|---|---|---|---|---|---|---|
| setup slack, `func`, SS | at least 0 at the grade's period | +11.1 ps at 833 ps | +119.1 ps at 941 ps | +25.5 ps at 833 ps | +121.8 ps at 941 ps | sign-off slack |
| hold slack, both modes, all corners | at least 0 | +7.9 ps at FF | +7.9 ps at FF | +6.1 ps at FF | +6.1 ps at FF | sign-off slack |
| power at TT, `func`, workload | at most 95.0 mW (1.2 GHz), 103.0 mW (1.0625 GHz) | 85.36 mW | 79.76 mW | 84.90 mW, spares 0.005 mW (leakage only) | 79.35 mW, spares 0.005 mW | sign-off power |
| setup endpoints with under 50 ps at 833 ps, lanes, taps, update, sequencer | reported against 1.3 | 1,329 (worst 2.3 ps) | | 493 (worst 9.6 ps) | | own, `make path-classes` (flow's extraction) |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | sign-off clocks |
| clock insertion delay, `clk` | at most 350 ps | SS 249.1 to 300.6, FF 161.4 to 196.4 ps | (one layout) | SS 243.9 to 300.2, FF 160.4 to 193.3 ps | (one layout) | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 51.5, FF 34.9 ps | | SS 56.3, TT 39.6, FF 32.9 ps; spare flops are no sinks | | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 22.1, FF 12.0 ps | | SS 25.8, FF 12.6 ps | | own, `make clock-report` |
| ready outputs' setup slack at SS, 833 ps (`cmd_ready`, `s_axis_re_tready`) | at least the previous release's | 153.8, 129.8 ps | | 148.2, 121.7 ps (**miss**, see below) | | own, `make ready-outputs` |
| SLVT share of routed cells | at most 32% | 5.99% | | 6.57% | | own, `make slvt-share` |
| SS leakage of the routed layout | reported against 1.3 | 2.430 mW | | 2.489 mW (+2.4%), spares 0.035 mW | | own, `make leakage-report` |
| hold buffers | reported against 1.3 | 7,510 | | 6,799 (2,625 at SRAM inputs) | | own, `make hold-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 | sign-off electrical |
| pass lane cycles, symbol cycles, update latency | 1,637, 9,000, 20 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | 1,632, 8,768, 17 | 1,632, 8,767, 17 | sign-off goals, bench |
| ports, pin shapes, pin order, outline | unchanged (against 1.2 for 1.3, 1.3 for 1.4) | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | sign-off frozen |
| utilization, synthesized area with scan flops plus macros | at most 46% | 44.27% | | 44.27% without spares, 44.73% with the 3,644 spare and tie cells (306.4 um2) | | own, `make layout-check` |
| spares | 1 to 2% of the logic cells | | | 1,776 spares (1.94% of 91,386), 92 tie-high spares, 1,776 ties in 92 groups | | `runs/spares-1v4.rst`, `make spare-record` |
| the 1.1 ECO's cells on spares near the status registers | fit, with room left | | | 152 of 242 within 31 um, farthest 27.7 um | | own, `make spare-record` |
| standard cells | at most 212,000 | 91,733 synthesized | | 91,733 synthesized, 111,333 placed | | sign-off size |
| static IR drop | at most 3% per rail | 1.10% | 0.98% | 1.07% | 0.95% | sign-off ir (estimate: SRAM power from the limits) |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | pass | pass | sign-off drc, lvs, routing |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,545 and 85 | | 3,544 to 3,545 and 85, 128 unused spare flops off the chains, shift passes | | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5%, 97.4% | | 99.5%, 97.4% | | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | | 26 of 30, 16 of 20 | | sign-off mutants |
| same function as 1.3 | registers paired, spare flops apart | | | EQUIVALENT, 25,154 paired, 128 spare flops unpaired | | own, `make spare-equiv`; sign-off equiv and rtl pass |
| clock gates' closing rules, table write against setup, scan-mode reset and change, reset select proof | as the specification | pass | | pass | | own checks |
| LEF abstract, route trial, Liberty views | as 1.3 | pass | | pass | | own checks |

## What is closed and what is open

Closed: the spare plan in the specification ("Spare cells"), with the faults
that a fresh reading found and their fixes (`doc/design_review.rst`); the 1.4
layout with its spares (`runs/spares-1v4.rst`); both sign-off configurations
with the frozen pins and outline of 1.3; the proof against 1.3 with the spare
flops apart; the spare list view and the spare record; the integration notes
on changes after tape-out; the release run (`runs/release-1v4.rst`); CI
(`.ci/run` in a fresh clone of `a21c8d4` with an empty HOME passed 16 of 16 in 584 s, `runs/ci-time.rst`).

Open: nothing stands in `signoff/pending`. One own check is a listed miss.
`make ready-outputs` requires this layout's slack on `cmd_ready` and
`s_axis_re_tready` to be no less than the previous release's, and 1.4 has
148.2 and 121.7 ps against 153.8 and 129.8 ps in 1.3. The repairs sized the
reset select's AO22 at x1 rather than x2 and left an AND2 on the path in LVT,
since the paths have over 120 ps of slack. The check stays as it is and fails,
so `make signoff` ends with that step failed, and no fix was tried.

Known and listed: 5% of the logic cells (the SRAM pin channels' registers and
hold buffers and the port buffers at the core's edge) lie beyond the 31 um of
one spare level, up to 87 um, where no group may stand; a change there takes a
buffer spare. 493 endpoints in the dense units have under 50 ps at 833 ps and
cannot take a spare level in series at that grade. The worst setup paths at
833 ps are in the loop update, sequencer, lanes and tap rotators; SS leakage
is 2.4% above 1.3's (the spares' share is 0.035 mW, the rest is the RVT swap's
70 ps margin); 2,625 hold buffers still serve the SRAM inputs; the mutant
survivors traced in `doc/verification.rst`; SRAM timing, power and IR drop
rest on typical-only views and the requirements' power figures (estimates).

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
make final           # synthesis to GDS at 833 ps with the spare groups, and the post-route ECO stage (make eco)
make release-1v3     # release 1.3 rebuilt from its commit in build/release_1v3, for the frozen checks
make views           # hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, SDC, spare list (one set for both grades)
make spare-equiv     # the final netlist with its spares against the synthesized 1.3 netlist, registers paired
make spare-record    # the spares by kind and region, their reach, the 1.1 ECO on them, routing room
make path-classes    # endpoints of 1.3 and this layout at 833 ps by path class
make leakage-report  # SS leakage of this layout against 1.3's, with the spares apart
make signoff         # everything from a clean checkout: 1.3 rebuild, layout, views, sign-off of both
                     # grades, own checks
make model           # the reference model's own checks
```

`make signoff` took 145 minutes on 15 cores for the 1.4 release run in a
fresh clone (`THREADS=8`, `SIGNOFF_JOBS=6`), with the 1.3 rebuild and the 1.4
layout started side by side (13 minutes). `SIGNOFF_JOBS` is 4 by default, and `SIGNOFF_ARGS` is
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
| `flow/` | layout configuration and hook scripts by stage, the spare groups (`spares.tcl`), the pin list of 1.3, and the post-route ECO stage in `flow/eco/` |
| `scripts/` | layout, view, LEF, scan chain, clock, Vt, leakage, power, hold, path class, spare and picture scripts |
| `signoff/` | sign-off configurations of both grades, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, the sign-off figures (`signoff.csv`) and the 1.1 change list that sizes the spares |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
