============================
Release 1.6 sign-off run
============================

The release run was made in a fresh clone of commit ``1dbd0c8``, with an empty
build folder and HOME, placed beside the locked limits so that the lock
check compared them. ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` rebuilt the 1.4 database from main's sources, made
the patched copies of 1.5 and 1.6, ran both ECO stages and the report and GDS
steps, made the views of 1.6 and of 1.5, ran the sign-off command with
``signoff/srs_tracker_1v6_1200.toml`` and ``signoff/srs_tracker_1v6.toml`` in
turn, and ran the own checks. It took 144 minutes in all. Later
commits change documents only.

A first release run on ``47c35ea`` was stopped after eight minutes, in the
1.4 flow: ``runs/signoff.csv`` had no row for the 1.6 configurations, so its
record check would have failed. The rows were recorded on the working build
(``925ecf5``) and the run was made again.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 261 s
   PASS  rtl          6 of 6 items passed, 1010 s
   PASS  equiv        6 of 6 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 3814 s
   ERROR goals        13 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   (frozen: fail layer/M1: 14 changes: eco_abandon_execute_term (VIA12 new at 195.939 65.727) ... [open: tool: ...])
   (goals: error bench_last_error_cases: this run measured no figure bench_last_error_cases)
   SIGNOFF FAIL srs_tracker_1v6_1200 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   FAIL  frozen       5 of 6 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 795 s
   PASS  rtl          6 of 6 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 3242 s
   ERROR goals        13 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL srs_tracker_1v6 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The databases that the run rebuilt are those of the working build:

.. code-block:: text

   base/6_final.def     24110db86f30ff9fa96138b4459bef6c2a15036b20dbf0ec5d2a0cb131969fae  (release 1.4, rebuilt by main)
   eco_1v5/6_final.def  0886e97beb57e2c97ad5fde3102a7dfca8c77f5df584405a0850c1c7567c91c4  (release 1.5)
   eco_1v6/6_final.def  d7bfbb0f69240dc17a3e1574ac11e3c2eb7a0676ab35b992e02cbaafa7dfcbe3  (release 1.6)
   eco_1v6/6_final.v    c6903f053c9f3cb07b973bbc13c930bb235e592b76393ad5b682784c5c7be7db  (release 1.6)

With ``--release`` nothing may be open, so the two items of
``signoff/pending`` whose reasons start with 'tool:' count as failures: the
frozen check's M1 item, which counts each of the 14 new V1 vias as an M1
change, and the goal on the LAST_ERROR test's FIGURE line, which sign-off does
not take from an extra bench. The verdict of both configurations is SIGNOFF
FAIL, with 28 checks passed and only ``frozen`` and ``goals`` failed, the same
as in the 1.5 release run. ``make signoff`` ended with exit 2 after its own
checks. ``make mask-compare`` (M1 and every base layer unchanged) and ``make
last-error-rtl``, ``-synth`` and ``-routed`` (``FIGURE last_error_cases 44``)
stand in for the two items and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - setup slack at SS
     - +25.6 ps at 833 ps
     - +124.1 ps at 941 ps
   * - hold slack at FF
     - +6.0 ps
     - +6.0 ps
   * - power over the workload
     - 84.92 mW (goal 95.0 mW)
     - 79.36 mW (goal 103.0 mW)
   * - static IR drop
     - 1.07%
     - 0.95%
   * - nets rerouted, cells added, removed, resized, moved
     - 15, 0, 0, 0, 0
     - 15, 0, 0, 0, 0
   * - mutants caught (locked bench)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage (locked bench)
     - 99.5% of lines, 97.4% of branches
     - 99.5%, 97.4%
   * - symbol cycles, pass lane cycles, update latency
     - 8,768, 1,632, 17
     - 8,767, 1,632, 17

Every own check passed but ``make ready-outputs``:

.. code-block:: text

   FAIL cmd_ready: slack 147.7 against 152.1
   FAIL s_axis_re_tready: slack 121.1 against 125.5

The outputs' arrivals are those of 1.5 (534.3 and 595.8 ps); the required
time fell because the constraints' reference register, the one whose clock
arrives nearest the mean, changed (the run record of the 1.6 ECO gives the
cause). The check is unchanged and stays a miss.

Among the own checks that passed: the routed netlist EQUIVALENT to the
patched synthesis; the LAST_ERROR test (44 checks) on the patched RTL, its
synthesis and the routed netlist, and its failure on 1.4; the fabric reset
test on the patched RTL at both periods, its synthesis and the routed
netlist, and its failure on 1.5; the register handshake bench in six runs and
its failure on 1.5; scan shift through all eight chains (3,544 to 3,547 and
85 flops); the layout check; SLVT 6.57%; the clock report (``clk`` at SS 243.8
to 300.2 ps, skew 56.4 ps; at FF 160.4 to 193.3 ps, skew 32.9 ps); SS leakage
2.488 mW against 2.4881 mW for 1.5; the mask comparison (M2 to M6 and V1 to V5
changed, M1 and every base layer unchanged); and the views' comparison with
1.5 (389 LEF pins identical, 637 arcs in each Liberty view).
