============================
Release 1.2 sign-off run
============================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``e54cd89``, with an
empty build folder and HOME, placed beside the locked limits so that the
lock check compared them. It synthesized and laid out 1.2 from the RTL,
rebuilt release 1.1 from its commit for the frozen check, wrote the views,
ran the sign-off command with ``signoff/srs_tracker.toml`` and then the own
checks, in 89 minutes in all.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 393 s
   PASS  power        4 of 4 items passed, 2258 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS srs_tracker: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs are the same files as those of the working build, on which
the whole run with ``--record`` on ``8629e06`` was made:

.. code-block:: text

   base/6_final.def  a123538333745afeb518275b2705478dd1a98cf0db35f18daeb140682dcafb6b  (release 1.2)
   eco/6_final.def   add31d7fcef4c4a98c6e4534aff45612a0a9649a238b3c7d90e814eb9833c80a  (release 1.1, rebuilt from 53b9940)

The 1.1 DEF is also the file that the 1.1 release run built. With
``--release`` nothing may be open, and the record check compared the run's
main figures with ``runs/signoff.csv``. Every figure came out equal to the
record: setup slack +15.6 ps at SS, hold slack +4.4 ps at FF, 78.89 mW
against the goal of 103.0 mW, cell area 19,171 um2, wire length 965,489 um,
90,529 synthesized cells, and the bench's 8,767 and 17 cycles. The mutant check caught 26 of 30 and 16 of 20 in
control logic, with the survivors of the record run.

The own checks after it all passed with the figures of the record run:
clock report (SS insertion 241.2 to 304.2 ps, skew 63.0 ps; FF 157.2 to
206.1 ps, skew 48.8 ps; port registers within 19.9 ps), SLVT share 2.80%,
the layout check, the scan shift of all eight chains, the four-state run, the
LEF check, the Liberty check, the route trial of the abstract (387 of 387
nets), the counter case on the RTL and both netlists, the clock gate and
power gate checks, the scan-mode reset test, the constraints read check, the
paired proof against the 1.1 sources (EQUIVALENT), the leakage report
(2.256 mW at SS against 2.398 mW), the ready outputs (``cmd_ready``
187.7 ps, ``s_axis_re_tready`` 182.5 ps) and the pin list check.

The run took 89 minutes, 62 of them in sign-off at six jobs, with
the machine otherwise idle. What the documents list as estimates (SRAM
timing, power and drop) stays so.

First attempt
=============

A first release run, in a fresh clone of ``769a3b8``, ended in SIGNOFF FAIL
with 29 checks passed and one failed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/release_1v1/build/flow/results/asap7/srs_tracker/eco/6_final.def

``make signoff`` names the 1.1 DEF as a prerequisite, but the variables that
give its path were set further down the Makefile than the ``signoff`` rule,
and make expands a rule's prerequisites as it reads it. The prerequisite was
therefore empty, and 1.1 was rebuilt only later, by the own checks that
need it. The working build had held the DEF since an earlier session, so
the whole runs there did not show the fault. Commit ``e54cd89`` sets the
variables at the top of the Makefile. Every other check and every own check
of that attempt passed, on the same 1.2 DEF.
