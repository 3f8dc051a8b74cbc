============================
Release 1.5 sign-off run
============================

The release run was made in a fresh clone of commit ``fe12cd0``, with an empty
build folder and HOME, placed beside the locked limits so that the lock
check compared them. ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` rebuilt the 1.4 database from main's sources,
applied the ECO patch to a copy, synthesized it, ran the metal-only ECO stage
and the report and GDS steps, made the views, ran the sign-off command with
``signoff/srs_tracker_1v5_1200.toml`` and ``signoff/srs_tracker_1v5.toml`` in
turn, and ran the own checks. It took 138 minutes in all. The 1.4
configurations were not run: their frozen start is the 1.3 layout, which make
would have rebuilt first. Later commits change the early target of CI and
documents only.

A first release run on ``3c62b2c`` was stopped after 13 minutes: both
sign-off runs had found no ``design.json`` in the patched copy, because the
copy's paths were set after the rule of ``make signoff`` that names them, and
make had read them as empty. ``fe12cd0`` sets them first.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 789 s
   PASS  rtl          6 of 6 items passed, 1787 s
   PASS  mutants      2 of 2 items passed, 3482 s
   ERROR goals        13 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   (frozen: fail layer/M1: 161 changes: _0947_ (VIA12 new at 221.643 170.757) ... [open: tool: ...])
   (goals: error bench_last_error_cases: this run measured no figure bench_last_error_cases)
   SIGNOFF FAIL srs_tracker_1v5_1200 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   FAIL  frozen       5 of 6 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 1583 s
   PASS  rtl          6 of 6 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 3322 s
   ERROR goals        13 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL srs_tracker_1v5 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The 1.4 database that the run rebuilt is the 1.4 record's, and the ECO
result is that of the working build:

.. code-block:: text

   base/6_final.def     24110db86f30ff9fa96138b4459bef6c2a15036b20dbf0ec5d2a0cb131969fae  (release 1.4, rebuilt by main)
   eco_1v5/6_final.def  0886e97beb57e2c97ad5fde3102a7dfca8c77f5df584405a0850c1c7567c91c4  (release 1.5)
   eco_1v5/6_final.v    4f8404d6b2aece36798283ad587ae9e903f3c03162bd882376003c1a95b179ab  (release 1.5)

With ``--release`` nothing may be open, so the two items of
``signoff/pending`` whose reasons start with 'tool:' count as failures:
the frozen check's M1 item, which counts each V1 via as an M1 change, and the
goal on the test's FIGURE line, which sign-off does not take from an extra
bench. Sign-off reports the second as an error, which the pending row does
not mark as open. The verdict of both configurations is therefore SIGNOFF
FAIL, with 28 checks passed and only ``frozen`` and ``goals`` failed, and
``make signoff`` ended with exit 2 on its verdict step
(``scripts/signoff_verdict.py``), after every own check had passed.
The own checks that stand in for the two items passed: ``make mask-compare``
(M1 and every base layer unchanged) and ``make last-error-rtl``,
``-synth`` and ``-routed`` (``FIGURE last_error_cases 44``).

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
   * - cells added, removed, resized, moved against 1.4
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted against 1.4
     - 172 (goal at most 200)
     - 172
   * - coverage, lines and branches
     - 99.5%, 97.4%
     - 99.5%, 97.4%
   * - mutants caught
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - pass, symbol and update cycles
     - 544, 8,768, 17
     - 544, 8,767, 17
   * - record against ``runs/signoff.csv``
     - 21 of 21
     - 21 of 21

Own checks
==========

Every own check that ``make signoff`` runs passed in the release run:

.. code-block:: text

   clock report: 0 faults
   SLVT share 6.57% against at most 32%: pass
   All layout checks passed
   scan shift: PASS
   eqcheck (routed 1.5 netlist against the patched synthesis): EQUIVALENT
   last error: PASS on the patched RTL, its synthesis and the routed netlist
   last error on the 1.4 RTL and routed netlist: BENCH FAIL cases failed: a b c d e f g (required)
   ready outputs against 1.4: compare_figures: 2 of 2 pass
   mask-compare: base layers and M1 unchanged
   compare_views: PASS (pins identical, the same arcs)

The four-state run, LEF, Liberty and route trial checks, counter case, clock
gate, power gate, scan-mode, table write, reset select and constraints read
checks passed too, on the patched RTL where they read RTL.
