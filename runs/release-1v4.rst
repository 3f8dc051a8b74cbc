============================
Release 1.4 sign-off run
============================

The release run was made in a fresh clone of commit ``e81b2e8``, with an empty
build folder and HOME, placed beside the locked limits so that the lock
check compared them. The 1.3 rebuild (``make release-1v3``, 7 threads) and
the 1.4 layout (``make final``, 8 threads) were started side by side and took
13 minutes. Then ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` made the views, ran the sign-off command with
``signoff/srs_tracker_1200.toml`` and ``signoff/srs_tracker.toml`` in turn,
and ran the own checks. It took 145 minutes in all.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 112 s
   PASS  frozen       4 of 4 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  rtl          6 of 6 items passed, 2379 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS srs_tracker_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  structure    7 of 7 items passed, 99 s
   PASS  frozen       4 of 4 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 2109 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS srs_tracker: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final files are those of the working build, and the rebuilt 1.3 DEF is
the file of the 1.3 release:

.. code-block:: text

   base/6_final.def  24110db86f30ff9fa96138b4459bef6c2a15036b20dbf0ec5d2a0cb131969fae  (release 1.4)
   base/6_final.v    fea3060dc4c993c3befcd99d3ea9481f636d81764d52f670126c8444f9732351  (release 1.4)
   base/6_final.def  a5ac65b39110844a96a733bb003279430cd5b2fef2d683daa3d7da8d65166ca0  (release 1.3, rebuilt from 2daa592)

With ``--release`` nothing may be open. The frozen checks compared ports, pin
shapes, pin order and outline with the 1.3 DEF, and the record check compared
each grade's main figures with ``runs/signoff.csv``, the figures of 1.3, all
within 2%. Sign-off's structure, equivalence and RTL checks read the final
netlist with its 3,644 spare and tie cells and needed no entry for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - setup slack at SS
     - +25.5 ps at 833 ps
     - +121.8 ps at 941 ps
   * - hold slack at FF
     - +6.1 ps
     - +6.1 ps
   * - power over the workload
     - 84.90 mW (goal 95.0 mW)
     - 79.35 mW (goal 103.0 mW)
   * - the spares' part of that power
     - 0.005 mW, leakage
     - 0.005 mW, leakage
   * - static IR drop
     - 1.07%
     - 0.95%
   * - symbol cycles, pass cycles, update latency
     - 8,768, 544, 17
     - 8,767, 544, 17
   * - coverage, mutants
     - 99.5% and 97.4%, 26 of 30 and 16 of 20
     - the same

Own checks
==========

``make signoff`` then ran every own check on the release layout. All passed
but two, and ``make signoff`` ended with exit 2.

* ``clock-report`` failed with 768 faults, one for each of the 128 unused spare
  flops in each mode and corner: the script took a register clock pin with no
  clock arrival as a fault, and a spare flop's clock pin is on its tie. The
  script now counts such flops apart (``a21c8d4``), and on the same layout,
  in the working build whose final DEF is the same file, it passed with 0
  faults: insertion 243.9 to 300.2 ps and skew 56.3 ps at SS, 160.4 to
  193.3 ps and 32.9 ps at FF, port registers within 25.8 ps (SS) and 12.6 ps
  (FF) of their mean.
* ``ready-outputs`` failed, and stays a listed miss. ``cmd_ready`` and
  ``s_axis_re_tready`` keep 148.2 and 121.7 ps at SS against 153.8 and
  129.8 ps in 1.3, and the check allows no loss against the previous release
  (see the spare record, section "Cost against 1.3").

The rest passed: scan shift through all 8 chains with 128 unused spare flops
off them, the four-state run, the layout check (44.73% with spares), the LEF
check (0 faults) and route trial (387 nets joined), the Liberty views at SS,
TT and FF (1,478 arcs each, within 4.5 ps), the counter case on the RTL, the
synthesized and the routed netlist, the clock gate, power gate, scan-mode
reset and change and table write tests, the reset select proofs, the
constraints read check, the spare proof (25,154 paired, 128 spare flops
unpaired), the leakage report (2.489 mW against 2.430 mW), the path classes,
the hold report (6,799 buffers), the pin list against 1.3, and the spare
record (every kind of the 1.1 ECO within 31 um).
