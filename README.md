# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro of 309.204 x 220.860 um with nine SRAM macros, closed at
1.0625 GHz at SS (0.63 V, 100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre](doc/layout.png)

The picture is the final routed layout (green flops, blue logic, orange
buffers, dark grey SRAMs, red pins), drawn by `scripts/layout_picture.py`
from its DEF.

**Status: signed off, released as version 1.0.** The release run
(`signoff run --release`, by `make signoff` in a fresh clone with an empty
build folder) on commit `684cad3` ended in SIGNOFF PASS with nothing open,
its figures matched the record in `runs/signoff.csv`, and every own check
passed (`runs/release-signoff.rst`, `doc/release-notes.rst`).

## Targets and results

Figures are from the release run on commit `684cad3` (`make signoff` with
`SIGNOFF_ARGS=--release` in a fresh clone, `runs/release-signoff.rst`) and
from the own checks that `make signoff` runs after it on the same layout.
Bench figures come from `+test=workload` in that run. The whole run with
`--record` on `97c8202` gave the same figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| setup slack, `func`, SS | at least 0 | +23.9 ps | sign-off slack |
| hold slack, both modes, SS, TT and FF | at least 0 | +8.9 ps at FF | sign-off slack |
| recovery, removal, gating, pulse width, output paths | no negative slack | 36 of 36 items pass | sign-off slack |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 pass, skew 31.1 ps, slew 40.4 ps | sign-off clocks |
| clock insertion delay, `clk`, both modes | at most 350 ps | SS 232.9 to 275.3 ps, FF 153.7 to 189.1 ps | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 42.5 ps, TT 35.2 ps, FF 35.4 ps | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 17.0 ps, FF 12.6 ps | own, `make clock-report` |
| slew, capacitance | Liberty and SDC limits | 13 of 13 pass, worst slew 0.218 ns against 0.32 ns at SS | sign-off electrical |
| pass lane cycles (comb 2, 272 RBs) | at most 1,637 | 1,632 (544 cycles at 3 lanes) | sign-off goals, bench |
| all 16 passes after a symbol's last RE | at most 9,000 cycles | 8,767 | sign-off goals, bench |
| context read to write-back | at most 20 cycles | 17 | sign-off goals, bench |
| die area, aspect ratio | 68,290 to 68,292 um2, 1.3995 to 1.4005 | 68,290.8 um2 (309.204 x 220.860 um), 1.4 | sign-off goals |
| utilization, synthesized area with scan flops plus macros | 46% | 45.98% | own, `make layout-final-check` |
| standard cells | at most 212,000 | 105,627 logic cells | sign-off size |
| static IR drop | at most 3% per rail | VDD 1.51%, VSS 1.29% at 114.4 mW (estimate: SRAM power from the limits) | sign-off power and ir |
| signal routing | M1 to M7 | M1 to M7, 0 router violations, 0 opens, 0 shorts | sign-off routing and lvs |
| DRC, LVS | no marker beyond a stock block's | DRC 0 violations (68,014 stock markers), LVS 7 of 7 | sign-off drc and lvs |
| SLVT share of routed cells | at most 32% | 4.45% | own, `make slvt-share` |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,543 to 3,544 flops on `clk`, 85 on `hclk`, shift passes | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5% lines, 97.5% branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 (85%) | sign-off mutants |
| Liberty views against flat timing | a few ps | within 4.4 / 3.8 / 2.8 ps at SS / TT / FF | own, `make liberty-check` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its vectors, the RTL at three lanes (frozen at `dfaf0bb`), the
self-checking testbench (twelve runs on the RTL and on the synthesized and
routed netlists), the constraints of both modes, the floorplan, the power
grid, eight scan chains, the clock tree, routing to GDS with a scripted
post-route ECO stage, equivalence of the netlists with each other and with
the RTL, the clock-domain crossings, the hand-off views with their own
checks, and the integration notes (`doc/integration.rst`).

Open: nothing in `signoff/pending`. CI (`.ci/run`) runs the bench beside the
flow and its checks, and its `make test` passed in 16.9 minutes of the 20 it
aims at, with the bench at 8 threads (`runs/ci-time.rst`).

Known and listed, not open: six mutant survivors, each with the RTL traced
in `doc/verification.rst`; SRAM timing, power and IR drop that rest on
typical-only views and the requirements' power figures (estimates); Liberty
views within 4.4 ps of flat timing; LEF obstructions that lie over the pins
on M5 to M7. `doc/release-notes.rst` gives each of them.

The planned size was corrected at trial synthesis from about 50,000 to about
106,000 logic cells (`runs/trial-synthesis.rst`). The estimate left out the
output inverter of each ASAP7 flop, the firmware-written low-PAPR table and
the command queue, which are held in registers, and the operations in flight
in the loop update.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 (with numpy to regenerate the vectors), and the four
tools described in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step.

```
make test            # what CI runs, in two lanes side by side with logs in build/test: bench, coverage
                     # and mutants of the patched 1.1 sources, their equivalence with their netlist,
                     # four-state run, counter saturation and clock gate checks, flow to placement
                     # with its checks, equivalence, early sign-off, model checks, layout check
make final           # synthesis to GDS, with the post-route ECO stage (make eco)
make views           # hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
make lef-check       # the LEF abstract against the routed DEF
make liberty-check   # each Liberty view against flat timing of the routed layout
make signoff         # everything from a clean checkout: layout, views, the sign-off run and the own checks
make model           # the reference model's own checks
```

`make signoff` takes about two hours on 15 cores and up to 36 GB, most of it
in the sign-off run (`SIGNOFF_JOBS`, 4 by default). `SIGNOFF_ARGS` is
`--record` by default, and `--release` for a release run. Stages rerun only
when the content of their inputs changes. Results go to `build/`, which is
not committed.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, generated vectors in `tests/cases/`, scan shift bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout configuration and hook scripts by stage, and the ECO stage in `flow/eco/` |
| `scripts/` | layout, view, scan chain, clock, Vt, power source and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, records of the runs that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
