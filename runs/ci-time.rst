CI time
=======

CI aims at 20 minutes, and the last measurement of ``.ci/run`` before
release 1.1 took 37. ``make test`` ran its eight steps one after another at 8
threads, and the bench step (lock, design, bench, coverage and mutants in the
sign-off command) took most of it.

Before
------

Each step of ``make test`` was run alone, at the thread counts it had then,
in ``build/h_ci/before``, with ``/usr/bin/time``. The machine was shared with
a layout run and other simulations, so the load average is given beside each
figure, and CPU time is the fairer measure.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Wall (s)
     - User + sys (s)
     - Load at start
   * - bench, 1.0 sources
     - 8
     - 995
     - 2,992
     - 10.1
   * - place (synthesis and placement)
     - 8
     - 70
     - 228
     - 6.1
   * - flow-check
     - 8
     - 2
     - 5
     - 7.6
   * - equiv
     - 8
     - 37
     - 97
     - 7.6
   * - early
     - all
     - 231
     - 743
     - 8.6
   * - layout-check
     - 1
     - 12
     - 12
     - 9.6
   * - model
     - 1
     - 5
     - 5
     - 9.8
   * - xcheck
     - 4
     - 0.3
     - 0.7
     - 10.1

The steps add up to 1,352 s (22.5 minutes) of wall time. The bench ran at
three cores on average although it had eight, because its Verilator builds
run one after another. Everything else in CI needs less than six minutes
together, so the bench sets the time, and it can only be shortened by
running the rest beside it.

Fix
---

``make test`` now runs two lanes side by side, each step in a make of its
own with its log, time and result in ``$(BUILD)/test``. The bench lane runs
the bench of release 1.1 (``signoff/srs_tracker_eco.toml`` on the patched
copy that ``eco-src`` makes) at 11 threads. The flow lane runs ``xcheck``,
``model``, the new ``eco-equiv`` (the patched RTL against its synthesized
netlist), ``place``, ``flow-check`` and ``layout-check`` one after another at
up to 4 threads, and then ``early`` (3 threads) and ``equiv`` (1) side by
side. ``eco-src`` runs first, for both lanes. A step that needs a failed one
is counted as failed and not run, and the closing line counts every step.
Every check that ran before still runs, and ``xcheck`` now plays the patched
copy. ``early`` now gets its thread count and its own output folder.

After the whole run below, three short own checks joined the flow lane at 4
threads: ``counter-saturation-rtl``, ``clock-gate-check-eco`` and
``counter-saturation-synth``. In a run of the flow lane's first steps alone
(``build/h_ci/extra``, empty HOME, load about 7) they took 1.4 s, 6.2 s and
11.2 s.

Steps that run side by side are told with make's ``-o`` that the files an
earlier step built are up to date, so that two of them never refresh the
same content stamp at once. A short check joins CI by adding it to
``TEST_FLOW_STEPS``, with a ``TEST_THREADS`` entry if it needs more than one
thread.

After
-----

The whole run was ``env HOME=$(mktemp -d) make BUILD=build/h_ci/after
TEST_THREADS.bench=8 test``. The bench was given 8 threads instead of 11, to
keep the run within 12 threads on the shared machine, and the load average
went from 4.3 to 13.3 during it. A first attempt was stopped after 63 s by a
SIGTERM from outside the run, and the run was started again in an empty
folder. It ended with::

   === bench passed: 1011.97 s wall, 3079.78 s user, 70.17 s sys
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Threads
     - Wall (s)
     - User + sys (s)
   * - eco-src
     - first
     - 1
     - 0.8
     - 0.8
   * - bench, 1.1 sources
     - bench
     - 8
     - 1,012
     - 3,150
   * - xcheck
     - flow
     - 4
     - 0.9
     - 1.2
   * - model
     - flow
     - 1
     - 5
     - 5
   * - eco-equiv
     - flow
     - 4
     - 65
     - 142
   * - place
     - flow
     - 4
     - 96
     - 239
   * - flow-check
     - flow
     - 4
     - 2
     - 5
   * - layout-check
     - flow
     - 1
     - 9
     - 9
   * - early
     - flow, side by side
     - 3
     - 480
     - 799
   * - equiv
     - flow, side by side
     - 1
     - 95
     - 106
   * - whole run
     -
     - 12
     - 1,014
     - 4,458

The critical path is ``eco-src`` and the bench, 1,013 s. The flow lane ended
after 660 s, most of it in ``early``, which took about twice as long at 3 threads
as it did alone with all cores. The whole run took 16.9 minutes.

A later ``make test BUILD=build/ci`` in a fresh clone of ``f8713f6`` with an
empty HOME, with all thirteen steps of the final list, passed 13 of 13 in
18.2 minutes. It ran the bench at 6 threads instead of 11, beside a whole
sign-off run at six jobs, so it shows that the steps pass together, not the
time that CI will take alone. The bench ended last again. The flow lane
(eco-src to equiv and early) took under 12 minutes of it.

Finally ``.ci/run`` itself, in a fresh clone of ``53b9940`` with an empty
HOME and ``CI=true`` on the otherwise idle machine, at CI's own setting (bench
at 11 threads), passed 13 of 13 in 10.3 minutes. The bench lane took 557 s
and the flow lane ended with ``early`` (443 s at 3 threads), so the two lanes
now end within a minute of each other.

Not measured, and what stays open
---------------------------------

The 16.9 minutes above are for 8 bench threads, and the package check, tool
versions and the emptying of ``build/ci`` were not part of that run. The
final ``.ci/run`` above covers them. The
three checks that joined after the whole run were not part of it either. They
add about 19 s to the flow lane, which ended more than five minutes before
the bench. The bench before is that of the 1.0 sources and the one after is
that of the patched copy, so the two bench rows are of different sources.
They differ by under 2% in wall and 6% in CPU time, at different loads.

The bench of the patched copy passes its mutant bars with 26 of 30 and 16 of
20 caught. Two survivors lie in the new saturation logic of ``core_regs.sv``
(survivor 7, the counter select of the write that clears the full flags, and
survivor 99, the all-ones test), because no run of sign-off's bench brings a
counter to all ones. The own counter saturation case does, outside sign-off's
figure.

``eco-equiv`` was seen to fail on a bad input. A copy of the patched RTL
whose counter write loads 1 instead of 0 ended as undecided when the proof's
900 s budget ran out (exit 2), which fails the step, but costs 15 minutes of
CI time. The same job also proved the 1.0 synthesized netlist, whose
counters wrap, equal to the patched RTL, so this proof does not tell the
saturating counters from wrapping ones. The difference needs 2^32 counts to
show. For the layout, ``make eco-routed-equiv`` (in ``make signoff``, not in
CI) therefore pairs the registers of the routed ECO netlist with those of the
synthesized patch, which does tell them apart, and sign-off's equiv and rtl
checks compare register by register too.

Release 1.2
-----------

With 1.2 the ECO steps left CI. The bench lane runs the bench of ``rtl/``
and the flow lane gained the power gate checks and the scan-mode reset test,
so ``make test`` has 13 steps. ``.ci/run`` in a fresh clone of ``769a3b8``
with an empty HOME, on a machine where no other run was going, passed 13 of
13 in 10.2 minutes::

   === early passed: 407.68 s wall, 649.69 s user, 16.06 s sys
   === bench passed: 609.61 s wall, 2938.33 s user, 60.36 s sys
   13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Threads
     - Wall (s)
   * - bench
     - bench
     - 11
     - 610
   * - xcheck, counter-saturation-rtl, clock-gate-check, power-gate-check,
       scan-reset-check, model
     - flow
     - 4 or 1
     - 34 together
   * - place
     - flow
     - 4
     - 82
   * - flow-check, layout-check, counter-saturation-synth
     - flow
     - 4 or 1
     - 17 together
   * - early
     - flow, side by side
     - 3
     - 408
   * - equiv
     - flow, side by side
     - 1
     - 74

The bench ends last, and the flow lane about a minute before it. An earlier
``.ci/run`` on ``3912734``, before the scan-mode reset test joined, passed 12
of 12 in 10.4 minutes.

Version 1.3
===========

The bench lane runs the bench of the 1.2 GHz grade
(``signoff/srs_tracker_1200.toml``), with the core clock at 833 ps. The flow
lane gains the table write collision test, the scan-mode change test and the
reset select proof.

``.ci/run`` in a fresh clone of ``10eb469``, with an empty HOME and the
locked limits beside it, passed 17 of 17 in 1,252.6 s (20.9 minutes)::

   === equiv passed: 78.24 s wall, 80.72 s user, 8.27 s sys
   === bench passed: 670.66 s wall, 3296.95 s user, 70.55 s sys
   === early passed: 504.13 s wall, 768.15 s user, 13.18 s sys
   === early-1062 passed: 561.85 s wall, 897.32 s user, 16.28 s sys
   17 passed, 0 failed

That run also held the early checks of the 1.0625 GHz grade (``early-1062``),
chained after those of the 1.2 GHz grade so that the threads stayed within
15, and they alone took the run past 20 minutes. CI judges the 1.2 GHz
grade, so ``early-1062`` left CI and stays a make target, which the release
run's whole sign-off of that grade covers. Without it the flow lane ends
with ``early`` about 11.5 minutes in, before the bench (670.7 s). CI on the
landing gives the time of the step list as it now stands.

Version 1.4
===========

The steps are those of 1.3 after the early checks of the 1.0625 GHz grade
left CI. The placed layout now holds the spare groups, which the flow makes
after global placement, and the layout check holds the unused spare flops off
the chains. The landing of 1.3 passed CI in 673 s.

``.ci/run`` in a fresh clone of ``a21c8d4``, with an empty HOME and the locked
limits beside it, passed 16 of 16 in 584 s (9.7 minutes)::

   === equiv passed: 79.33 s wall, 81.81 s user, 8.36 s sys
   === early passed: 401.13 s wall, 656.66 s user, 14.70 s sys
   === bench passed: 582.86 s wall, 2793.80 s user, 57.48 s sys
   16 passed, 0 failed

The bench ends last. Later commits change documents and the spare record's
text only.

Version 1.5
===========

CI now makes the patched copy of 1.5 once, ahead of its lanes. The bench
step runs the 1.5 configuration of the 1.2 GHz grade on that copy, with the
LAST_ERROR test as an extra bench, and the flow lane adds the LAST_ERROR test
on the patched RTL and its failing run on the 1.4 RTL. The early step judges
the placed 1.4 layout with the 1.4 configuration: a first fresh-clone run of
``fe12cd0`` failed there, in 2 s, because it read the 1.5 configuration,
whose design file is in the patched copy of the main build folder. 17 steps
passed in 609 s.

``.ci/run`` in a fresh clone of ``37c73a0``, with an empty HOME and the
locked limits beside it, passed 18 of 18 in 589 s (9.8 minutes), with the
1.5 release run going on beside it on the same machine::

   === equiv passed: 73.85 s wall, 76.74 s user, 7.19 s sys
   === early passed: 399.54 s wall, 641.85 s user, 13.41 s sys
   === bench passed: 586.10 s wall, 2908.15 s user, 69.11 s sys
   18 passed, 0 failed

Version 1.6
===========

CI makes the patched copies of 1.5 and 1.6 once, ahead of its lanes. The
bench step runs the 1.6 configuration of the 1.2 GHz grade on the 1.6 copy,
with both case benches as extra benches, and the flow lane adds the fabric
reset test on the 1.6 RTL (at both periods) and its failing run on the 1.5
RTL, and the register handshake bench on the 1.6 RTL (six runs) and its
failing run on the 1.5 RTL.

``.ci/run`` in a fresh clone of ``abff031``, with an empty HOME and the
locked limits beside it, passed 22 of 22 in 667 s (11.1 minutes), with the
first release run of 1.6 going on beside it for its first eight minutes::

   === equiv passed: 102.69 s wall, 101.27 s user, 7.61 s sys
   === early passed: 452.49 s wall, 705.35 s user, 13.84 s sys
   === bench passed: 664.54 s wall, 3246.04 s user, 61.02 s sys
   22 passed, 0 failed

The four new steps take 1 to 4 s each. The bench ends last.
