============================
Release 1.1 sign-off run
============================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``a324711``, with an
empty build folder and HOME, placed beside the locked limits so that the
lock check compared them. It rebuilt the 1.0 database from the frozen
sources, made the ECO on it and the views of the ECO layout, ran the
sign-off command with ``signoff/srs_tracker_eco.toml`` and then the own
checks, in 75 minutes in all.

.. code-block:: text

   SIGNOFF PASS srs_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed

The final DEFs are the same files as those of the whole run with
``--record`` on ``aac6a5f`` and of the working build:

.. code-block:: text

   base/6_final.def  de691f26231710d620e8e43d295411ed01ed26405c5dc4246c88c85ba7e2679f  (release 1.0, as rebuilt from v1.0)
   eco/6_final.def   add31d7fcef4c4a98c6e4534aff45612a0a9649a238b3c7d90e814eb9833c80a  (release 1.1)

With ``--release`` nothing may be open, and the record check compared the
run's main figures with ``runs/signoff.csv``. Every figure came out equal to
the record of ``aac6a5f``: setup slack +23.9 ps at SS, hold slack +8.6 ps at
FF, 114.47 mW, cell area 19,380 um2, wire length 1,008,785 um, 105,599
synthesized cells, and the bench's 8,767 and 17 cycles. The own checks after
it all passed with the figures of the record run: clock report (SS insertion
232.9 to 275.4 ps, skew 42.5 ps; FF 153.8 to 189.1 ps, skew 35.3 ps), SLVT
share 4.45%, the layout check, the scan shift of all eight chains, the
four-state run, the LEF check, the Liberty check (1,478 arcs a corner within
4.38, 3.84 and 2.78 ps), the route trial of the abstract (387 of 387 nets),
the paired equivalence of the routed ECO netlist, the counter case on the
patched RTL and both netlists, the clock gate checks and the constraints
read check.

The run took 75 minutes, 62 of them in sign-off at six jobs, with the
machine otherwise idle. Nothing was left unchecked by the run itself. What
the documents list as estimates (SRAM timing and power) stays so.
