==========================
Whole sign-off run, record
==========================

The third whole run of the sign-off command was made with ``--record`` on
commit ``97c8202``: the final layout (gated tree roots beside their gates,
``scan_en`` free in electrical repair, the post-route ECO stage) and the
bench with the rounding, delay-copy and repeated-symbol cases. It ran in a
fresh clone with an empty build folder, at ``THREADS=8`` and four sign-off
jobs, on a new machine with 15 cores and 47 GB.

The first ``make signoff`` there was given ``--record --release`` together.
It built synthesis, layout, ECO and views from nothing in 11 minutes, and
the sign-off command then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` was run again in the same clone with ``--record`` alone.
Every stage was current, so it rebuilt only the views and ran the sign-off
command and the own checks. It took 164 minutes, 161 of them in the sign-off
run (DRC 9,477 s and mutants 9,648 s end the run). The final DEF is the same
file, byte for byte, as the one built in the main checkout on this machine.

.. code-block:: text

   SIGNOFF PASS srs_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone's folder has no copy of the
locked limits beside it. ``record`` wrote 19 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS
     - +23.9 ps (``u_tap`` sine to ``real_sum_q[24]`` of tap 0)
   * - hold slack, FF
     - +8.9 ps (``s_axis_re_tdata[21]`` to its input register)
   * - worst slew, SS
     - 0.218 ns against 0.32 ns, 0 pins over in either mode
   * - clock skew, mean ``clk`` arrival SS / TT / FF
     - 31.1 ps, 232.5 / 182.3 / 155.9 ps
   * - port register skew, SS
     - 17.3 ps against 47.05 ps
   * - power, TT, sustained workload
     - 114.4 mW (SRAMs 62.0 mW, an estimate)
   * - static IR drop
     - VDD 1.51%, VSS 1.29%
   * - DRC
     - 0 violations, 68,014 markers of stock rules
   * - coverage
     - 99.5% of lines, 97.5% of branches
   * - mutants
     - 27 of 30 (90%), 17 of 20 in control (85%)
   * - size
     - 105,627 logic cells of 212,000

The own checks after it all passed: clock report (``clk`` skew 42.5 ps and
latest arrival 275.3 ps at SS, port registers within 17.0 ps), SLVT share
4.45%, layout check (utilization 45.98%), scan shift through all eight
chains, the four-state run, the LEF check (0 faults) and the Liberty check
(all 1,478 arcs of each corner within 4.38, 3.84 and 2.78 ps at SS, TT and
FF).
