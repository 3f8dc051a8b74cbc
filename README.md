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

@STATUS@

## Targets and results

@TABLE_INTRO@

| Target | Limit | Result | Source |
|---|---|---|---|
@TABLE@

## What is closed and what is open

@CLOSED_OPEN@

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

@RUNTIME@ Stages rerun only when the content of their inputs changes.
Results go to `build/`, which is not committed. CI (`.ci/run`, which calls
`make test`) runs the bench lane beside the flow lane; @CI_TIME@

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
