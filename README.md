# srs_tracker

`srs_tracker` is a cross-link SRS timing and Doppler tracker for a dynamic-TDD
handset modem. It captures one OFDM symbol of resource elements for two
antennas, correlates each commanded aggressor's sounding reference signal in
three lanes and four delay taps, and runs a delay loop and a Doppler loop for
each aggressor and antenna, with results on an AXI4-Stream port. It is a flat
ASAP7 hard macro with nine SRAM macros, built for 1.0625 GHz at SS (0.63 V,
100 C).

![Routed layout: RE banks at the west and east edges, context RAM east of centre](doc/layout.png)

The picture is the routed layout (green flops, blue logic, orange buffers,
dark grey SRAMs, red pins), drawn by `scripts/layout_picture.py` from the
routed DEF.

**Status: not signed off.** The RTL is frozen at `dfaf0bb`. The second whole
sign-off run, on the layout of that RTL, passed 26 checks and failed three,
which stand in `signoff/pending`: electrical (11 pins over the slew limit),
mutants (25 of 30 caught against 26) and the run record, which has not been
written. Details are in `runs/second-signoff.rst`.

## Targets and results

Sign-off figures are from the second whole run of the `signoff` command, on
the layout of the frozen RTL (commit `dfaf0bb`). Bench
figures are from `+test=workload` on the same RTL. "Own" figures are from the
project's scripts on that layout.

| Target | Limit | Result | Source |
|---|---|---|---|
| setup slack, `func`, SS | at least 0 | +61.3 ps | sign-off slack |
| hold slack, both modes | at least 0 | +6.4 ps at FF | sign-off slack |
| recovery, removal, gating, pulse width, both modes, SS, TT and FF | no negative slack | all 36 items pass | sign-off slack |
| clocks: built tree, clock pin slew, port registers near the mean | sign-off's bars | 16 of 16 pass | sign-off clocks |
| clock insertion delay, `clk`, func and shift | at most 350 ps | SS 232.7 to 310.9 ps, FF 154.6 to 198.3 ps | own, `make clock-report` |
| clock skew, every sink with the SRAM clock pins | at most 80 ps | SS 78.2 ps, FF 43.7 ps (sign-off: 73.0 ps) | own, `make clock-report` |
| port registers from their mean arrival | at most 30 ps | SS 17.1 ps, FF 12.6 ps | own, `make clock-report` |
| pass lane cycles (comb 2, 272 RBs) | at most 1,637 | 1,632 (544 cycles at 3 lanes) | bench |
| all 16 passes after a symbol's last RE | at most 9,000 cycles | 8,767 | bench |
| context read to write-back | at most 20 cycles | 17 | bench |
| static IR drop | at most 3% per rail | VDD 1.52%, VSS 1.29% at 114.8 mW | sign-off power and ir (estimate: SRAM power from the limits) |
| slew, capacitance, fanout | Liberty and SDC limits | 11 pins up to 0.350 ns against 0.32 ns at SS; the relayout passes 13 of 13 | sign-off electrical (relayout: `--only electrical`), open |
| die aspect ratio | 1.4:1 | 309.204 x 220.860 um | floorplan |
| utilization, synthesized area with scan flops plus macros | 46% | 45.98% | floorplan |
| signal routing | M1 to M7 | M1 to M7, no router violation, no open or short | sign-off routing, own layout check |
| DRC, LVS | no marker beyond a stock block's | DRC 0 violations (66,633 stock markers), LVS 7 of 7 | sign-off drc and lvs |
| SLVT share of routed cells | at most 32% | 7.27% | own, `make slvt-share` |
| scan chains | 8, 7 on `clk` and 1 on `hclk` | 3,543 to 3,544 flops on `clk`, 85 on `hclk`, shift passes | own, `make scan-shift` |
| line and branch coverage | at least 90% | 99.5% lines, 97.5% branches | sign-off coverage |
| mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30, 15 of 20 | sign-off mutants, open |
| standard cells | about 50,000 planned | 105,601 logic cells | synthesis, `runs/trial-synthesis.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its vectors, the full RTL at three lanes (frozen), the
self-checking testbench (twelve runs, all passing on the RTL and on the
synthesized and routed netlists), the constraints of both modes, the
floorplan chosen at placement, the power grid, scan insertion into eight
chains, the clock tree within its caps, the routed GDS, equivalence of the
netlists with each other and with the RTL, and the clock-domain crossings.

Open, each with its figure in `signoff/pending`:

- Eleven pins of the `scan_en` tree exceeded the 0.32 ns slew limit at SS by
  up to 30 ps in the second whole run. Both modes hold `scan_en` constant, so
  the layout repairs did not see them. The tree is now sized up in the clock
  tree hook, and the relayout passes sign-off's electrical check on its own
  (13 of 13, setup +41.4 ps in the layout tool's report), but it has not had
  a whole sign-off run yet.
- The mutant check catches 25 of 30 drawn mutants against 26. The survivors
  and what was tried are in `doc/verification.rst`.
- The design is about twice its planned size (105,601 logic cells against
  50,000).
- The sign-off figures are not recorded in `runs/signoff.csv` yet.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), the `signoff` command, Python 3 and the four tools described
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

```
make test       # what CI runs: bench, coverage and mutants, flow to placement with its checks,
                # equivalence, early sign-off, model checks, layout check
make final      # synthesis to GDS
make views      # hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
make signoff    # everything from a clean checkout, the sign-off run and the own checks
make model      # the reference model's own checks
```

Stages rerun only when the content of their inputs changes. Results go to
`build/`, which is not committed.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, model notes |
| `rtl/` | SystemVerilog, one module per file; `srs_pkg.sv` holds sizes and layouts |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `model/` | bit-exact reference model, vector generator and model checks |
| `tb/`, `tests/` | top-level testbench, generated vectors in `tests/cases/`, scan shift bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout configuration and hook scripts by stage |
| `scripts/` | layout, scan chain, clock, Vt and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
