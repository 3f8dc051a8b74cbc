============================
Release 1.3 sign-off run
============================

The release run was made in a fresh clone of commit ``12159f4``, with an empty
build folder and HOME, placed beside the locked limits so that the lock
check compared them. The 1.2 rebuild (``make release-1v2``) and the 1.3
layout with its views (``make final views``) were started side by side at
``THREADS=8``, and then ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` ran the sign-off command with
``signoff/srs_tracker_1200.toml`` and ``signoff/srs_tracker.toml`` in turn,
and the own checks. It took 141 minutes in all, 12 of them in the two
builds.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 257 s
   PASS  power        4 of 4 items passed, 2138 s
   PASS  mutants      2 of 2 items passed, 3550 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS srs_tracker_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 322 s
   PASS  power        4 of 4 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 3817 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS srs_tracker: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs are the same files as those of the working build, on which the
whole run of the 1.2 GHz grade with ``--record`` was made:

.. code-block:: text

   base/6_final.def  a5ac65b39110844a96a733bb003279430cd5b2fef2d683daa3d7da8d65166ca0  (release 1.3)
   base/6_final.def  a123538333745afeb518275b2705478dd1a98cf0db35f18daeb140682dcafb6b  (release 1.2, rebuilt from 6d9c5e9)

The 1.2 DEF is also the file that the 1.2 release run built. With
``--release`` nothing may be open, and the record check compared each
grade's main figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - setup slack at SS
     - +11.1 ps at 833 ps
     - +119.1 ps at 941 ps
   * - hold slack at FF
     - +7.9 ps
     - +7.9 ps
   * - power over the workload
     - 85.36 mW (goal 95.0 mW)
     - 79.76 mW (goal 103.0 mW)
   * - static IR drop
     - 1.10%
     - 0.98%
   * - symbol cycles, pass cycles, update latency
     - 8,768, 544, 17
     - 8,767, 544, 17
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - frozen against the 1.2 DEF
     - 4 of 4
     - 4 of 4

The own checks after it: every own check passed with the figures of the working build: the clock report (SS insertion 249.1 to 300.6 ps, skew 51.5 ps; FF 161.4 to 196.4 ps, skew 34.9 ps; port registers within 22.1 ps), SLVT share 5.99%, the layout check (utilization 44.27%), the scan shift of all eight chains, the four-state run, the LEF check, the Liberty check, the route trial of the abstract, the counter case on the RTL and both netlists, the clock gate and power gate checks, the scan-mode reset test, the table write collision test, the scan-mode change test, the reset select proofs, the constraints read check, the proof against 1.2 (EQUIVALENT), the leakage report (2.430 mW at SS against 2.256 mW), the ready outputs (``cmd_ready`` 153.8 ps, ``s_axis_re_tready`` 129.8 ps, at 833 ps), the path classes, the hold buffer report (7,510 buffers) and the pin list check. What the documents list as estimates (SRAM timing, power and drop) stays so.
