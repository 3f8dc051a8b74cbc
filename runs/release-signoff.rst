====================
Release sign-off run
====================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``684cad3``, with an
empty build folder, placed beside the locked limits so that the lock check
compared them. It built synthesis, layout, the ECO stage and the views from
nothing, ran the sign-off command and then the own checks, in 123 minutes
in all. The final DEF is the same file as that of the whole run with
``--record`` (``runs/whole-signoff.rst``).

.. code-block:: text

   SIGNOFF PASS srs_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check compared the
run's main figures with ``runs/signoff.csv``. Every figure came out equal to
the record: setup slack +23.9 ps at SS, hold slack +8.9 ps at FF, 114.4 mW,
IR drop 1.51% on VDD and 1.29% on VSS, DRC 0 violations (68,014 stock
markers), 99.5% of lines and 97.5% of branches, mutants 27 of 30 and 17 of
20 in control. The own checks after it all passed, with the figures of the
record run (clock report, SLVT share, layout check, scan shift, four-state
run, LEF check and Liberty check).

Six sign-off jobs instead of four cut the sign-off part from 161 to
109 minutes, and the highest memory reading taken during the run was 26 GB of the 47 GB.
