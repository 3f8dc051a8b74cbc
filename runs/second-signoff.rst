==========================
Second whole sign-off run
==========================

The second whole run of the sign-off command was made on the layout of the
frozen RTL (commit ``dfaf0bb``: reset bypass from kit cells, staging words
written by index compare, input port buffers), with the bench that no longer
judges ``scan_out``. The layout had no router DRC marker and +53.8 ps of
setup slack in the layout tool's own report.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, equiv, crossings, lvs,
       power, coverage, macros, ir, rtl, parasitics, slack, corners, bench,
       routing, gatesim, exceptions, constrained, clocks, sdc
     - pass
   * - electrical
     - fail: ``slew/func/SS`` and ``slew/shift/SS``, 11 pins over, worst
       ``rebuffer675/A 0.3502 ns (at most 0.32)``
   * - mutants
     - fail: 25 of 30 caught against 26 (run on its own at the same RTL;
       control 15 of 20 passes)
   * - drc
     - pass: 0 violations (66,633 markers of the rules that stock blocks
       also break)
   * - goals
     - pass: ``pass_lane_cycles`` 1,632, ``bench_symbol_cycles`` 8,767,
       ``bench_update_latency_max`` 17
   * - record
     - fail: ``runs/signoff.csv has no row for srs_tracker``
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

The verdict was ``SIGNOFF FAIL srs_tracker (not signed off): 26 passed;
failed: mutants, electrical, record``. The open items were written to
``signoff/pending`` after the run started.

Figures of the run: setup slack +61.3 ps at SS and hold slack +6.4 ps at FF,
mean clock arrival 232.3 ps at SS and 155.8 ps at FF, clock skew 73.0 ps,
port skew 17.1 ps, 114.8 mW on the sustained workload, static IR drop 1.52%
on VDD and 1.29% on VSS at that power (SRAM power taken from the limits, so
an estimate), 36 of
36 slack items, 16 of 16 clock items, 24 of 24 gate-level simulation items
(the twelve runs on the synthesized and the routed netlist, from three
random starts and from all ones), coverage 99.5% of lines and 97.3% of
branches.

The eleven pins over the slew limit are the inputs of ten inverters that one
INVx1 (``rebuffer672``) drives on the ``scan_en`` tree. Both modes hold
``scan_en`` constant by case analysis, so the layout tool's repairs see no
slew on that tree, while sign-off holds every pin to the limit. A relayout
with a third of the slew limit in hand in the repairs still had 23 such pins
(worst 0.340 ns, ``--only electrical`` on that layout), which confirmed the
cause. The clock-tree hook now gives every inverter and buffer of the
``scan_en`` tree at least three times the least drive.

The relayout with the stronger ``scan_en`` tree (635 inverters and buffers
made stronger) passed sign-off's electrical check, run on its own: 13 of 13
items, with the layout tool reporting +41.4 ps of setup slack, no hold, slew
or capacitance violation and no router DRC marker. A whole run on it has not
been made.
