Constraints read twice
======================

The scan controls ``scan_en`` and ``scan_mode`` reach flops of both clocks, so
both modes give them an input delay against ``clk`` and one against ``hclk``
(func 188.2 ps and 500 ps, shift 2000 ps for each, with 0 as the minimum).
After the clock tree every port delay counts from a register near the mean
clock arrival, which ``at_mean_arrival`` names as the delay's reference pin.
Reading ``constraints/func.sdc`` or ``shift.sdc`` for the second time in one
session made the layout tool warn that the ``set_input_delay`` without
``-add_delay`` on the scan controls drops the delay for ``hclk``.

Cause
-----

The warning comes only from a second read. The clock tree step reads both
files into their modes in ``flow/shift_mode.tcl`` and again in
``flow/cts_post.tcl`` before timing repair. The post-route ECO reads them four
times, in ``shift_mode.tcl``, after each of its two extractions and after the
electrical repair. The logs of both steps in ``build/flow`` show the warning
at every repeat and never at the first read, 2 times in ``4_1_cts.log`` and 6
times in ``5_4_eco.log``. ``scripts/port_timing.tcl`` and
``scripts/clock_report.tcl`` read each file once. Sign-off's timing sessions
(``signoff run signoff/srs_tracker.toml --only sdc -j 2 --out
build/h_sdc/signoff``, which passed 21 of 21 items) read one file each, in
OpenROAD, and their logs hold no such warning.

A delay set without ``-add_delay`` replaces every delay on the port. On a
first read the core line finds the port empty. On a repeat it finds the
``hclk`` delays of the earlier read and drops them, and the two ``-add_delay``
lines after it set them again. The warning was therefore harmless, and after
every read each scan control carried both clocks' delays (table below), but it
stood in every ECO log where a real lost delay would look the same.

Fix
---

The obvious fix, ``-add_delay`` on the core lines too, was tried first and
failed the check below. The layout tool keeps one delay for each clock and
reference pin, and the register nearest the mean moves when the wires change
from placement estimates to extraction, as they do in the ECO. A second read
then left the old delays beside the new ones: 64 doubled delays on the two
ports, at reads 2 and 3 of both modes.

``eco/constraints.patch`` instead clears the ``hclk`` delays on the scan
controls before the core lines, in ``func.sdc`` and ``shift.sdc`` alike. A zero
``hclk`` delay is added first, so that a first read has something to clear
and the clear gives no warning of its own. The four delay lines stay as they
were. In OpenROAD, where the port delay helper in ``/opt/signoff/sdc.tcl``
refuses to unset a delay with a reference pin and turns such a repeat into
``-add_delay`` itself, the block is skipped, so OpenROAD reads exactly the
commands of the frozen file.

Check
-----

``make constraints-read-check`` copies ``constraints/``, applies the patch, and
reads the frozen and the patched set into the final layout
(``build/flow/results/asap7/srs_tracker/base/6_final.odb`` at SS), each in a
session of its own with the same steps, because the chosen reference pin
depends on the session's scenes. ``scripts/constraints_read.tcl`` first times
the layout with placement wires and reads both files with ``read_sdc -mode``
as the flow does (read 1), then reads the extracted ``6_final.spef`` and both
files again (read 2), then once more with nothing changed (read 3), and
finally reads each file alone twice into a mode of its own (single 1 and 2).
After every read it writes the mode's constraints and fails unless each scan
control has exactly one max and one min delay for each clock and edge, at the
values above. The two sets' written constraints must be equal byte for byte,
all ports included, and only the frozen set may give the warning. The run
below was ``make constraints-read-check CONSTRAINTS_READ_DIR=build/h_sdc/check``.

.. list-table::
   :header-rows: 1

   * - Read
     - Warnings, frozen
     - Warnings, patched
     - Delays on each scan control, both sets
   * - read 1, func and shift
     - 0
     - 0
     - 4 of 4
   * - read 2, after extraction
     - 2 (func, shift)
     - 0
     - 4 of 4, new reference pins
   * - read 3, nothing changed
     - 2
     - 0
     - 4 of 4
   * - single 1, each file
     - 0
     - 0
     - 4 of 4
   * - single 2, each file
     - 2
     - 0
     - 4 of 4
   * - total
     - 6
     - 0
     - 80 delay lines, 10 of 10 listings equal

"4 of 4" means ``clk`` max and min and ``hclk`` max and min, each for rising
and falling data. After read 2 in func, both sets listed the same lines for
``scan_en``:

.. code-block:: text

   delay read2 func  scan_en   clk  min       0.0 u_sequencer.u_queue.entry_command[21][11]$_DFFE_PP_/CLK
   delay read2 func  scan_en   clk  max     188.2 u_sequencer.u_queue.entry_command[21][11]$_DFFE_PP_/CLK
   delay read2 func  scan_en   hclk min       0.0 u_ahb.ahb_hrdata[30]$_SDFFE_PP0P_/CLK
   delay read2 func  scan_en   hclk max     500.0 u_ahb.ahb_hrdata[30]$_SDFFE_PP0P_/CLK

Read 1 had referred the same delays to
``u_sequencer.u_queue.entry_command[13][14]$_DFFE_PP_/CLK`` and
``u_ahb.request_data[28]$_DFFE_PP_/CLK``. With ``-add_delay`` on the core lines
the check instead reported, for example:

.. code-block:: text

   DOUBLE read2 func: scan_en has 2 clk max rise delays: {188.2000 {u_sequencer.u_queue.entry_command[13][14]$_DFFE_PP_/CLK}} {188.2000 {u_sequencer.u_queue.entry_command[21][11]$_DFFE_PP_/CLK}}

and ended with ``constraints read: 64 faults``. The same check with the frozen
files given as the patched set fails on the warning.

Outside the check, and from scripts that were not kept, OpenROAD read the
frozen and the patched ``func.sdc`` into sign-off's own copy of the layout,
once and then again, with no error or warning about delays, and wrote
constraints that differ only in their time stamp. Synthesis read the patched
``func.sdc`` and ``shift.sdc`` with no message.

Not checked
-----------

- The sessions load SS alone. The flow's sessions have slow and fast scenes,
  which can pick other reference pins but read the same commands.
- The flow and the ECO were not run with the patched constraints, because
  ``flow/`` and ``constraints/`` stay at 1.0 and the release 1.1 build has its
  own section. The warning count in their logs is therefore still to be seen.
- OpenROAD's double read was run for ``func.sdc`` only, not for ``shift.sdc``.
- Sign-off reads ``constraints/``, so its ``sdc`` check has seen only the
  frozen files. With the block skipped in OpenROAD it gets the same commands
  from the patched ones.
