=================
Integration notes
=================

``srs_tracker`` is handed over as a flat ASAP7 hard macro of 309.204 x
220.860 um with nine SRAM macros inside. It runs ``clk`` at 1.0625 GHz
(0.941 ns) and ``hclk`` at 400 MHz (2.5 ns). This page gives what the chip
integration needs: the views, pins, supplies, clock latencies, port timing,
power, resets and scan. Unless a figure names another run, it comes from the
final layout (see the README for the commit and the sign-off run) and from
``make clock-report`` and ``make liberty-check`` on that layout.

Views
=====

``make views`` builds the views from the final database into
``build/views``. They are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``srs_tracker.gds``
   * - abstract
     - ``srs_tracker.lef``
   * - timing, SS, TT and FF
     - ``srs_tracker_ss.lib``, ``srs_tracker_tt.lib``, ``srs_tracker_ff.lib``
   * - netlist
     - ``srs_tracker.v``
   * - parasitics
     - ``srs_tracker.spef``
   * - constraints, both modes
     - ``srs_tracker_func.sdc``, ``srs_tracker_shift.sdc``

Each Liberty view is written in a session of its own corner, from the final
SDC without its driving-cell lines. With several corners loaded a view takes
the slow clock-to-output, and a driving cell on the clock port is counted
into every arc.

The abstract covers M1 to M7 with obstructions, except around the pins.
Each pin shape is kept clear by its layer's spacing (0.024 um on M5, 0.032 um
on M6 and M7), so a chip-level wire reaches every signal pin from outside
the outline on the pin's own layer. The M7 supply straps stop 2.04 to 2.15 um
short of the outline, and each has a channel as wide as the strap and its
spacing to the nearer edge. The obstruction of each of these layers states
``SPACING`` with that least spacing, because a router otherwise takes the
large obstruction as wide metal and keeps 0.072 um from it. Nothing lies on
M8 or M9.

``make lef-check`` holds the abstract to the layout: the size is the die's,
every pin stands on the layer, edge and shape of the DEF, no obstruction
overlaps a pin or comes within the layer's spacing of one, the openings lay
bare no wire of the block, and nothing lies on M8 or M9. ``make lef-route``
places the abstract in a trial die with a port facing each of the 387 signal
pins and routes them on M2 to M7. With the abstract of the 1.0 layout, cut
as above, all 387 nets were joined with no router marker and no wire on or
beside an obstruction (run record *LEF abstract with open pins*). The
trial's ports face their pins, so it shows that each pin can be reached,
not how the chip's own routing fares.

``make liberty-check`` times the routed layout flat at each corner and
compares every port arc with the view of that corner. All 1,478 arcs of each
corner agree within 4.4 ps at SS, 3.8 ps at TT and 2.8 ps at FF. The view
takes an ideal edge at the pin, while flat timing has the SDC's driver drive
the wire from the pin to the first cell, so the ports whose first cell
stands far inside differ most: ``ahb_hwrite`` (first cell 78 um from the
pin) needs 3.9 ps more hold flat than its view states at SS, and the RE
ingress controls (``s_axis_re_tvalid``, ``s_axis_re_tlast``,
``s_axis_re_tuser``, about 90 um across the west bank column) up to 3.3 ps
less setup. Keep at least 5 ps of hold margin on those ports at the chip
level, or time them with the netlist and SPEF. The views' setup and hold
tables include the block's derates, and their clock-to-output tables do not,
so a chip-level timer applies its own cell derate to those. An output pin's
capacitance in a view is the block's own wire to that pin (up to 25.5 fF on
``ahb_hrdata``), which the chip-level timer adds to the load.

Pins
====

Signal routing uses M1 to M7, and M8 and M9 are left to the chip grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M5
     - 163
     - AHB-Lite, commands, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
   * - west
     - M6
     - 139
     - RE ingress, y = 176.8 to 194.4 um
   * - east
     - M6
     - 67
     - results, y = 26.3 to 194.4 um
   * - south
     - M5
     - 18
     - scan, x = 22.4 to 248.3 um

Pins on one edge stand at least 0.096 um apart (M5) or 0.128 um (M6), on the
routing tracks. ``clk`` and ``hclk`` are near the middle of the north edge.
Version 1.2 has the pins, pin shapes, pin order and outline of 1.1, which
sign-off's frozen check compares with the final DEF of 1.1 rebuilt from its
commit, so a chip that holds 1.1 takes 1.2 without a change.

Supplies
========

VDD and VSS are the M7 straps, vertical, 0.544 um wide at a pitch of 10.8 um
(29 of each, VDD at x = 3.832 + 10.8 k um and VSS at x = 3.16 + 10.8 k um).
The chip's M8 straps should cross them. Sign-off's static drop analysis
feeds the grid at the crossings with M8 straps 40 um apart for each net
(VDD at y = 20 + 40 j um, VSS at y = 40 + 40 j um, five of each), the points
that ``scripts/power_sources.py`` writes from the final DEF.

At the sustained workload the block drops 1.03% (7.2 mV) on its worse rail,
against 1.51% in 1.1, so it uses about a third of each rail's 3% budget, and the chip
grid down to M7 has the rest. The drop rests on the SRAM power below,
which is an estimate.

Power
=====

Sign-off's power check gives 78.9 mW at TT in the ``func`` mode, over the
``+test=workload`` run (30 us), with activity from a simulation of the final
netlist without cell delays, so glitch power is left out. Release 1.1 gave
114.5 mW in the same check.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 1.2 (mW)
   * - SRAM macros, from their Liberty views and the requirements' 4 mW for each ``fakeram_256x128`` and 3 mW for the ``fakeram7_64x256`` (estimate)
     - 62.0
     - 41.4
   * - sequential cells
     - 27.5
     - 16.4
   * - combinational cells
     - 13.3
     - 13.3
   * - clock tree
     - 11.6
     - 7.8
   * - leakage, included above
     - 1.3
     - 1.3

Leakage at SS, summed from Liberty over every cell of the routed layout
(``make leakage-report``), is 2.256 mW against 2.398 mW in 1.1, 1.160 mW of
it the SRAM macros' Liberty figure. Leakage at SS is about seven times that
at TT.

Clocks
======

The port budgets count from the mean clock arrival at the block's registers,
so the chip clock tree should deliver the neighbours' clocks to match these
arrivals. The mean arrival is sign-off's, over every register. The insertion
range and skew are the late arrivals of every sink, SRAM clock pins
included, from the clock report. The figures are the same in ``func`` and
``shift``, which share one tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Insertion range
     - Skew
   * - ``clk``
     - SS
     - 254.5 ps
     - 241.2 to 304.2 ps
     - 63.0 ps
   * - ``clk``
     - TT
     - 197.3 ps
     - 186.6 to 234.9 ps
     - 48.3 ps
   * - ``clk``
     - FF
     - 166.5 ps
     - 157.2 to 206.1 ps
     - 48.8 ps
   * - ``hclk``
     - SS
     - 113.3 ps
     - 116.0 to 120.0 ps
     - 4.0 ps
   * - ``hclk``
     - TT
     - 90.8 ps
     - 92.2 to 96.4 ps
     - 4.3 ps
   * - ``hclk``
     - FF
     - 78.6 ps
     - 79.0 to 83.6 ps
     - 4.6 ps

Version 1.2 adds 233 clock gates. Each SRAM's clock pin hangs on the register
tree through its own gate, which arrives at 252.9 to 288.6 ps at SS, and the
gated register groups arrive at 241.2 to 304.2 ps, so they set both ends of
the range. The port registers lie within 19.9 ps (SS), 18.2 ps (TT) and
16.9 ps (FF) of the mean of ``clk`` by the clock report, and within 21.9 ps
at SS by sign-off's own measure, against 30 ps allowed.

Port timing
===========

The table gives, for each port group in the ``func`` mode, the worst setup
and hold that an input needs at the pin, and the latest and earliest clock to
output, all measured from the edge at the block's clock port, flat, with the
SDC's driver (``BUFx2``) and load (10 fF). The views agree with these within
the differences given above. A negative hold means that data may change that
long before the clock edge at the port. The scan ports are timed in ``shift``
at 100 MHz; their ``func`` figures are given for completeness.

.. list-table:: SS
   :header-rows: 1

   * - Group
     - Clock
     - Setup (ps)
     - Hold (ps)
     - Clock to output, max / min (ps)
   * - ``s_axis_re_tdata``
     - ``clk``
     - 48.3
     - 142.9
     -
   * - ``s_axis_re_tvalid``, ``tlast``, ``tuser``
     - ``clk``
     - -13.4
     - 139.9
     -
   * - ``s_axis_re_tready``
     - ``clk``
     -
     -
     - 588.0 / 440.8
   * - ``cmd_data``, ``cmd_valid``
     - ``clk``
     - 26.1
     - 126.7
     -
   * - ``cmd_ready``
     - ``clk``
     -
     -
     - 542.8 / 403.7
   * - ``m_axis_res_tdata``, ``tlast``, ``tvalid``
     - ``clk``
     -
     -
     - 547.6 / 353.5
   * - ``m_axis_res_tready``
     - ``clk``
     - 53.6
     - 140.1
     -
   * - ``rst_n``
     - ``clk``
     - 28.6
     - none (asynchronous)
     -
   * - ``ahb_haddr``, ``hsel``, ``htrans``, ``hwrite``, ``hready``
     - ``hclk``
     - 457.3
     - -20.1
     -
   * - ``ahb_hwdata``
     - ``hclk``
     - 116.3
     - 34.5
     -
   * - ``hresetn``
     - ``hclk``
     - 313.5
     - -103.0
     -
   * - ``ahb_hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     -
     - 551.1 / 264.0

.. list-table:: TT and FF
   :header-rows: 1

   * - Group
     - Setup TT / FF (ps)
     - Hold TT / FF (ps)
     - Clock to output max TT / FF, min TT / FF (ps)
   * - ``s_axis_re_tdata``
     - -0.7 / -27.1
     - 126.7 / 120.0
     -
   * - ``s_axis_re_tvalid``, ``tlast``, ``tuser``
     - -36.5 / -49.6
     - 126.0 / 121.0
     -
   * - ``s_axis_re_tready``
     -
     -
     - 447.9 / 370.2, 332.2 / 270.4
   * - ``cmd_data``, ``cmd_valid``
     - -15.0 / -35.7
     - 115.6 / 113.4
     -
   * - ``cmd_ready``
     -
     -
     - 402.0 / 329.0, 299.8 / 243.0
   * - ``m_axis_res_tdata``, ``tlast``, ``tvalid``
     -
     -
     - 409.6 / 336.8, 267.5 / 218.8
   * - ``m_axis_res_tready``
     - 24.2 / 6.8
     - 120.6 / 111.2
     -
   * - AHB-Lite address phase
     - 305.1 / 222.8
     - -3.0 / 9.8
     -
   * - ``ahb_hwdata``
     - 63.2 / 36.8
     - 37.0 / 42.8
     -
   * - ``hresetn``
     - 198.1 / 136.1
     - -56.3 / -28.3
     -
   * - ``ahb_hrdata``, ``hreadyout``, ``hresp``
     -
     -
     - 376.2 / 277.4, 198.0 / 161.7

The figures are those of ``make liberty-check`` on the 1.2 layout, whose
Liberty views agree with flat timing within 2.75 ps at SS, 2.52 ps at TT and
1.30 ps at FF over 1,478 arcs a corner. In 1.2 the ready and valid outputs
take the core reset from a copy of the synchronizer's output select, not
from a leaf of the core reset's buffer tree, which had cost them up to 50 ps
in 1.1. At SS ``cmd_ready`` keeps 187.7 ps of setup slack and
``s_axis_re_tready`` 182.5 ps, against 159.1 and 156.1 ps in 1.0 and 111.1
and 105.9 ps in 1.1 (``make ready-outputs``, with the same constraints on
all three layouts). The RE ingress data needs about 70 ps more setup at the
pin than in 1.1, within its budget.

The core's inputs need about 130 ps of hold at SS because ``clk`` reaches
the registers about 254 ps after the port. A chip tree that delivers the
neighbours' clock at the mean arrival above turns that into the usual few
ps. ``cmd_ready``, ``s_axis_re_tready`` and ``m_axis_res_tvalid`` leave
their registers through the core reset's gate (the valid and ready outputs
are 0 while the core is in reset), so their clock to output includes two
gates after the register.

Resets and test
===============

``rst_n`` may be asserted and released at any time. The block synchronizes
both edges and needs it low for at least 8 ``clk`` cycles. ``hresetn`` must
be asserted and released on ``hclk``, as an AHB-Lite reset controller
provides it, for at least 4 ``hclk`` cycles. Each clears its own domain
only, as the specification's reset table gives.

``scan_en`` and ``scan_mode`` are 0 in functional use. In test, ``scan_mode``
= 1 hands the core reset to ``rst_n`` directly, and ``scan_en`` = 1 shifts
eight chains at up to 100 MHz (the ``shift`` mode): chains 0 to 6 on ``clk``
with 3,544 or 3,545 flops each and chain 7 on ``hclk`` with 85 flops, from
``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flop has only an inverted
output, so every chain inverts at each flop, and a pattern comes out
inverted when its chain has an odd length (``make scan-shift`` gives each
chain's parity). The reset synchronizer's two flops are not in a chain.
In 1.2 the chains are stitched anew by location, with the same lengths as in
1.1. The 233 clock gates are open in shift, since their test enable is
``scan_en``.

Processing latency
==================

A pass at three lanes takes 544 ``clk`` cycles for a comb-2 pass over 272
resource blocks, and its record leaves 17 cycles of update and the result
FIFO after the pass ends. The sustained workload (16 such passes per symbol)
takes 8,767 cycles, 8.25 us, from a symbol's last RE to its last record,
within the 9,000 allowed (``+test=workload``).

SRAM models
===========

The nine SRAMs are the platform's ``fakeram_256x128`` (eight RE banks) and
``fakeram7_64x256`` (context RAM). Their Liberty views are typical only, so
every path that touches them is an estimate at SS and FF. The constraints
derate their cells by 10% either way, twice the logic's derate. Their power
is the figure that the requirements give, not a model's, so power and IR
drop are estimates too. Their layouts are abstracts: sign-off's DRC and LVS
take them as their LEF pins.
