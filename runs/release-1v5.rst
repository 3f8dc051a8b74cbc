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
turn, and ran the own checks. It took @MIN@ minutes in all. The 1.4
configurations were not run: their frozen start is the 1.3 layout, which make
would have rebuilt first. Later commits change the early target of CI and
documents only.

A first release run on ``3c62b2c`` was stopped after 13 minutes: both
sign-off runs had found no ``design.json`` in the patched copy, because the
copy's paths were set after the rule of ``make signoff`` that names them, and
make had read them as empty. ``fe12cd0`` sets them first.

.. code-block:: text

@EXCERPT@

The 1.4 database that the run rebuilt is the 1.4 record's, and the ECO
result is that of the working build:

.. code-block:: text

@SHA@

With ``--release`` nothing may be open, so the two items of
``signoff/pending`` whose reasons start with 'tool:' count as failures:
the frozen check's M1 item, which counts each V1 via as an M1 change, and the
goal on the test's FIGURE line, which sign-off does not take from an extra
bench. The verdict of both configurations is therefore FAIL, every other
check passed, and ``make signoff`` ended with exit 2 on the verdict step.
The own checks that stand in for the two items passed: ``make mask-compare``
(M1 and every base layer unchanged) and ``make last-error-rtl``,
``-synth`` and ``-routed`` (``FIGURE last_error_cases 44``).

@FIGURES@

Own checks
==========

@OWN@
