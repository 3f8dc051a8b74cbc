==========================================
Release 1.6: the abandoned access in metal
==========================================

Release 1.6 mends the first register access after a fabric reset, as a
metal-only change of the 1.5 layout. Every cell keeps its master and place,
and only M2 to M6 and V1 to V5 change.

The fault
=========

A ``CONTEXT_DATA`` write that arrives while a context operation is busy is
held in the core (``core_regs`` in EXECUTE) until the operation ends. When
``hresetn`` came during that hold, the fabric side went back to READY and
dropped its request, but the core stayed in EXECUTE. The next access passed
CLEAR, which waits only for the acknowledge to be low, and raised the request
again. When the operation ended, the core made the old write and raised the
acknowledge with the old response, and the fabric side took it as the new
access's. The new write was lost, or the new read returned 0, the old write's
response. No ``hresetn`` length avoids it, because the hold lasts as long as
the context operation.

The fabric reset test shows it on the 1.5 RTL and routed netlist at both
periods, and on nothing else (``make fabric-reset-1v5``):

.. code-block:: text

   held_write_write: read 1 of GAIN_DELAY_P gave 0x00000100 (OKAY), expected 0x00004321
   held_write_write: first access took 139 wait states, limit 12
   held_write_read: read 1 of GAIN_DELAY_I gave 0x00000000 (OKAY), expected 0x00002222
   BENCH FAIL cases failed: held_write_read held_write_write sweep_held

The change
==========

In ``core_regs`` the write flag counts only while the synchronized request
is up (``write_requested = write & request``), in the staging wait, the
execute write and the response. When ``hresetn`` drops the request, a write
that the core has not made is dropped, the access goes through RESPOND and
HOLD to IDLE, and its acknowledge falls within six ``clk`` cycles of the
reset's first ``hclk`` edge, well inside the 10 ns minimum reset. A write
that the core made before it saw the request fall stands, as the interface
document allows. A fabric side that waits for a synchronized core-idle level
before it raises a request would mend the fault too, but the first access
after the reset would then wait for the context operation, and it needs a
new synchronizer on ``hclk``, two spare flops and a splice into chain 7.

The patched copy takes ``eco/last_error.patch`` and then
``eco/abandoned_access.patch``, which also adds the fabric reset test and the
register handshake bench. Its synthesis has 91,974 cells, 24,907 of them
registers (the synthesis tool's count, with the buffers that it leaves to the
layout), against 91,742 and 24,899 for main's RTL, which lacks
``LAST_ERROR``.

Change on the spares
====================

On the routed 1.5 netlist the write flag's complement is ``_0244_`` (the
flop's QN), its inverter ``_2220_`` drives the flag ``_0445_`` to ten loads,
and ``_0081_`` is the complement of the synchronized request. The execute
write ``_2389_`` is an OA211, ``(A1 | A2) & B & C``, with the complements of
busy and of the staging select on A1 and A2 and the flag on C. The path
through C is the block's worst in the core registers:

.. code-block:: text

   u_ahb.u_core.write$_DFFE_PP_/QN   342.9
   u_ahb.u_core._2220_/Y (INVx1, 10 loads)   405.9
   u_ahb.u_core._2389_/Y (OA211x2)   492.5
   ...
   u_ahb.u_core.count_byte[1][3][1]$_SDFFE_PP0P_/D   944.4   slack 87.0 ps

so the request does not go onto C. ``eco/abandoned_access.eco`` uses four
spares of group g021, 5 to 15 um from the logic, and rewires 11 pins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Loads
   * - NOR2x1 ``spare_g021_nor2x1_2``
     - ``write & request`` from ``_0244_`` and ``_0081_``
     - the inverter pair below
   * - INVx2 ``spare_g021_invx2_3``, INVx3 ``spare_g021_invx3_sl_1``
     - its complement, and the flag again with more drive
     - LAST_ERROR's read term (the complement); the response terms, the
       staging wait into the state and the operation terms (8 pins)
   * - AOI21x1 ``spare_g021_aoi21x1_1``
     - ``(busy_n | select_n) & request`` from busy, the select and
       ``_0081_``
     - both OR inputs of ``_2389_``

The flag's own hold term (``_3801_``) and C of ``_2389_`` keep ``_0445_``. The
patched netlist and the routed netlist are EQUIVALENT to the synthesis of
the patched copy, register by register with ``scan_en`` at 0 (``make
eco-1v6-patch-equiv``, ``eco-1v6-routed-equiv``).

Timing at SS and 833 ps, from the layout tool's timer on the extracted
wires without derates, before and after:

.. list-table::
   :header-rows: 1

   * - Through
     - 1.5
     - 1.6
   * - the flag into C of ``_2389_``
     - +87.0 ps
     - +133.1 ps (its inverter has 2 loads, not 10)
   * - B of ``_2389_``
     - +64.6 ps
     - not changed
   * - A1 of ``_2389_`` (now through the AOI21)
     - +145.1 ps
     - +95.8 ps
   * - the new NOR2 and inverters, to ``response_data``
     - +122.7 ps (through ``remap11525``)
     - +95.0 ps
   * - the synchronized request
     - +255.7 ps
     - +95.8 ps (through the AOI21)

Hold at FF through every new cell is at least +75.0 ps.

The ECO stage (``make eco-1v6-final``) ran on a copy of the final 1.5
database:

.. code-block:: text

   Metal-only ECO on 1_5_final.odb, written as 6_1_fill.odb
     nets changed        15
     wires taken off     11
     router DRC           0
   Detailed route 2 s, stage 8 s.

The 15 nets are the four new ones, the 11 whose pins moved and the four tie
nets that the spares left. The GDS against 1.5 (``make mask-compare``):

.. code-block:: text

   M2_drawing 56 differing polygons   V1_drawing 38   V2_drawing 78
   M3_drawing 40   V3_drawing 11   M4_drawing 6   V4_drawing 2
   M5_drawing 2    V5_drawing 2    M6_drawing 1
   mask-compare: base layers and M1 unchanged

After 1.6, 63 spares are in use. The scan chains are those of 1.5, since the
change adds no flop.

Test and review
===============

The fabric reset test was written from the documents apart from the change.
On the 1.6 RTL it passes with 199 checks at 833 ps and 214 at 941 ps, and
every first access after a reset takes 6 or 7 wait states; it also passes
on the 1.6 synthesis and routed netlist. A fresh review (see the design
review, version 1.6) found no failing case; its register handshake bench
joined the tests. At the default ``hclk`` offset the abandoned write took
effect in 20 of 32 trials, when the core had made it before the request
fell.

Sign-off
========

A whole sign-off run of the 1.2 GHz grade with ``--record`` on the working
build of ``abff031`` gave SIGNOFF OPEN: 27 checks passed, and only the frozen
check's M1 item (14 new VIA12, each counted as an M1 change) and the goal on
the LAST_ERROR test's FIGURE line failed, both on their 'tool:' rows. Setup
+25.6 ps at 833 ps, hold +6.0 ps, 84.917 mW, 1.07% drop, 15 nets rerouted and
no cell added, removed, resized or moved. The 1.0625 GHz grade's figures were
recorded with ``--only`` runs of the checks that give them (setup +124.1 ps
at 941 ps, 79.363 mW).

Of the own checks on that build, ``make ready-outputs`` failed:

.. code-block:: text

   release_1v5 cmd_ready slack 152.1 arrival 534.3 clock_pin 311.2 from u_reset_sync.stage2$_DFF_P_/QN
   release_1v6 cmd_ready slack 147.7 arrival 534.3 clock_pin 311.2 from u_reset_sync.stage2$_DFF_P_/QN
   FAIL cmd_ready: slack 147.7 against 152.1
   FAIL s_axis_re_tready: slack 121.1 against 125.5

The arrivals are the same. The constraints count the port delays from the
register whose clock arrives nearest the mean of all registers. The new wires
of the ECO moved 912 clock arrivals by 0.002 to 0.021 ps (the leaves of the
core registers and the pass setup), so that register changed from
``u_results.slot[1021]`` to ``u_sequencer.u_papr.table_row[382]``, whose
clock arrives within 1 ps of the old one's. The clock path that the reset synchronizer shares with
it is shorter, so the timer credits back 11.3 ps of reconvergence
pessimism, not 16.5 ps, and the required time of both outputs falls by
4.4 ps. The check compares the slack as sign-off's constraints give it, so it
stays as it is and fails; the outputs' own paths did not change.

The release run's figures are in the release record of 1.6.
