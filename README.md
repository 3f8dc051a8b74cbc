# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros, closed at
1.0625 GHz at SS (0.63 V, 100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre](doc/layout.png)

The picture is the routed layout of version 1.1 (green flops, blue logic,
orange buffers, dark grey SRAMs, red pins), drawn by
`scripts/layout_picture.py` from its DEF.

**Status: version 1.1 signed off.** Version 1.1 makes the six status
counters hold at 0xFFFFFFFF instead of wrapping. It is a functional ECO on
the signed-off 1.0 layout: `rtl/`, `constraints/` and `flow/` are those of
`v1.0`, the changes are patches in `eco/`, and the ECO adds 82 cells and
removes 2 with no 1.0 cell moved but one resized buffer
(`runs/eco-1v1.rst`, `doc/release-notes.rst`). The release run
(`signoff run --release` with `signoff/srs_tracker_eco.toml`, by
`make signoff` in a fresh clone with an empty build folder) on commit
`a324711` ended in SIGNOFF PASS with nothing open and the record compared,
and every own check passed (`runs/release-1v1.rst`).

## Targets and results

Figures are from the release run on commit `a324711` and from the own checks
that `make signoff` runs after it on the same layout. The whole run with
`--record` on `aac6a5f` gave the same figures. Bench figures come from
`+test=workload` on the 1.1 sources.

| Target | Limit | Result | Source |
|---|---|---|---|
| setup slack, `func`, SS | at least 0 | +23.9 ps | sign-off slack |
| hold slack, both modes, SS, TT and FF | at least 0 | +8.6 ps at FF | sign-off slack |
| recovery, removal, gating, pulse width, output paths | no negative slack | 36 of 36 items pass | sign-off slack |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 pass, skew 31.0 ps, slew 47.2 ps | sign-off clocks |
| clock insertion delay, `clk`, both modes | at most 350 ps | SS 232.9 to 275.4 ps, FF 153.8 to 189.1 ps | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 42.5 ps, TT 35.2 ps, FF 35.3 ps | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 16.9 ps, FF 12.5 ps | own, `make clock-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 pass | sign-off electrical |
| pass lane cycles (comb 2, 272 RBs) | at most 1,637 | 1,632 (544 cycles at 3 lanes) | sign-off goals, bench |
| all 16 passes after a symbol's last RE | at most 9,000 cycles | 8,767 | sign-off goals, bench |
| context read to write-back | at most 20 cycles | 17 | sign-off goals, bench |
| die area, aspect ratio | 68,290 to 68,292 um2, 1.3995 to 1.4005 | 68,290.8 um2 (309.204 x 220.860 um), 1.4 | sign-off goals |
| utilization, synthesized area with scan flops plus macros | 46% | 45.98% (1.0 synthesis, which set the outline) | own, `make layout-final-check` |
| standard cells | at most 212,000 | 105,357 logic cells (1.1 synthesis) | sign-off size |
| ECO: cells added, removed | at most 1,500 each | 82, 2 (1 resized, 1 moved, 195 nets rerouted) | sign-off frozen and goals |
| ECO: ports, pins, pin order, outline, clock tree, placement frozen | unchanged but the listed exceptions | 7 of 7 pass | sign-off frozen |
| ECO netlist against the synthesized patch and the patched RTL | equal | equiv 6 of 6, rtl 6 of 6; paired proof EQUIVALENT | sign-off, own `make eco-routed-equiv` |
| static IR drop | at most 3% per rail | VDD 1.51% at 114.5 mW (estimate: SRAM power from the limits) | sign-off power and ir |
| signal routing | M1 to M7 | M1 to M7, 0 router violations, 0 opens, 0 shorts | sign-off routing and lvs |
| DRC, LVS | no marker beyond a stock block's | DRC 0 violations (68,085 stock markers), LVS 7 of 7 | sign-off drc and lvs |
| SLVT share of routed cells | at most 32% | 4.45% | own, `make slvt-share` |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,544 to 3,545 flops on `clk`, 85 on `hclk`, shift passes | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5% lines, 97.5% branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 16 of 20 (80%) | sign-off mutants |
| saturating counters | hold at the top, a write clears | pass on the patched RTL and both netlists, fails on 1.0 | own, `make counter-saturation` |
| LEF abstract | pins reachable from outside | 0 faults, 387 of 387 nets routed in the trial top | own, `make lef-check`, `make lef-route` |
| Liberty views against flat timing | a few ps | within 4.4 / 3.8 / 2.8 ps at SS / TT / FF | own, `make liberty-check` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its vectors, the RTL at three lanes (frozen at `dfaf0bb` for 1.0)
with the 1.1 patch, the self-checking testbench (twelve runs on the RTL and
on the synthesized and routed netlists), the counter saturation case, the
clock gate checks, the constraints of both modes with the 1.1 patch that
reads without a warning, the floorplan, the power grid, eight scan chains,
the clock tree, routing to GDS with the post-route ECO stage, the functional
ECO of 1.1, equivalence, the clock-domain crossings, the hand-off views with
their own checks and a LEF abstract whose pins a chip router reaches, and
the integration notes (`doc/integration.rst`).

Open: nothing in `signoff/pending`.

Known and listed, not open: eight mutant survivors of the 1.1 draw, traced
in `doc/verification.rst`. Two lie in the new hold logic, which only the
counter case reaches, and six are those of 1.0, five of which the clock gate
checks catch, all outside sign-off's figure. Also SRAM timing, power and
IR drop that rest on typical-only views and the requirements' power figures
(estimates); Liberty views within 4.4 ps of flat timing; and the later clock
to output of the reset-gated ready and valid outputs in 1.1 (+50 ps at SS,
within budget). `doc/release-notes.rst` gives each of them.

The planned size was corrected at trial synthesis from about 50,000 to about
106,000 logic cells (`runs/trial-synthesis.rst`). The estimate left out the
output inverter of each ASAP7 flop, the firmware-written low-PAPR table and
the command queue, which are held in registers, and the operations in flight
in the loop update.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate
the vectors) and `patch`, and the four tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.

```
make test            # what CI runs: the 1.1 bench with coverage and mutants beside the 1.0 flow to
                     # placement with its checks, equivalence, early sign-off, model checks, own cases
make final           # release 1.0's database: synthesis to GDS, with the post-route ECO stage (make eco)
make eco-final       # release 1.1: the functional ECO on the 1.0 database, its repair and finish
make views           # hand-off views of the 1.1 layout in build/views: GDS, LEF, Liberty at SS, TT and FF,
                     # netlist, SPEF, SDC
make lef-check       # the LEF abstract against the routed DEF
make lef-route       # a trial top that routes to every signal pin of the abstract
make liberty-check   # each Liberty view against flat timing of the routed layout
make signoff         # everything from a clean checkout: 1.0 database, ECO, views, sign-off, own checks
make model           # the reference model's own checks
```

`make signoff` took 75 minutes on 15 cores for the 1.1 release run in a fresh clone (`THREADS=8`, `SIGNOFF_JOBS=6`), 62 of them in the sign-off run. `SIGNOFF_JOBS` is 4 by default, and `SIGNOFF_ARGS` is `--record` by default and `--release` for a release run. Stages rerun only when the content of their inputs changes.
Results go to `build/`, which is not committed. CI (`.ci/run`, which calls
`make test`) runs the bench lane beside the flow lane; `.ci/run` took 10.3 minutes in a fresh clone of the release commit on the idle machine (`runs/ci-time.rst`).

Release 1.0 builds from its tag: `git checkout v1.0` and `make signoff`
there rebuild and sign off the 1.0 layout. In this version `rtl/`,
`constraints/` and `flow/` are exactly those of `v1.0`, and the 1.1 changes
are the patches in `eco/`, which make applies to a copy in the build folder.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `eco/` | release 1.1: the RTL and constraints patches, the change-list script and the database script of the ECO |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, counter saturation bench, clock gate checks, generated vectors in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout configuration and hook scripts by stage, and the post-route ECO stage in `flow/eco/` |
| `scripts/` | layout, view, LEF, scan chain, clock, Vt, power source and picture scripts |
| `signoff/` | sign-off configurations of 1.0 and of the 1.1 ECO, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
