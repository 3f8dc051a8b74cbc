=================
Integration notes
=================

``srs_tracker`` is handed over as a flat ASAP7 hard macro. ``make views``
builds the views below from the routed database into ``build/views``. They
are not committed.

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
SDC without its driving-cell lines, because a view written with several
corners loaded takes the slow clock-to-output, and a driving cell on the
clock port is counted into every arc.

Outline and pins
================

The die is 309.204 x 220.860 um. RE ingress pins are on the west edge and
results on the east, both on M6 over the RAM columns. AHB-Lite, commands,
clocks and resets are on the north edge, with ``clk`` and ``hclk`` at its
centre, and scan is on the south edge. Signal routing uses M1 to M7 only.

Supplies
========

VDD and VSS pins are the M7 straps, vertical at a pitch of 10.8 um. M8 and M9
belong to the chip grid. The block's static IR drop was computed with the
chip grid modelled as ideal sources where M8 straps, 40 um apart for each
net (VDD at y = 20 + 40j um, VSS at y = 40 + 40j um), cross the block's M7
straps: 1.52% on VDD and 1.29% on VSS at the sustained workload's power, with
4 mW for each ``fakeram_256x128`` and 3 mW for the ``fakeram7_64x256``. The
chip's own drop down to M7 adds to these, so the 3% budget of a rail is
shared between the chip grid and the block.

Clocks
======

The port budgets count from the mean clock arrival at the block's registers.
The chip clock tree should deliver the neighbours' clocks to match these
arrivals, which the second whole sign-off run measured on the routed layout
with its extracted parasitics. The insertion ranges are the late arrivals of
every sink, SRAM clock pins included, from the project's clock report on the
same layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at TT
     - Mean arrival at FF
     - Insertion range at SS
     - Insertion range at FF
   * - ``clk``
     - 232.3 ps
     - 182.2 ps
     - 155.8 ps
     - 232.7 to 310.9 ps
     - 154.6 to 198.3 ps
   * - ``hclk``
     - 111.4 ps
     - 91.0 ps
     - 80.0 ps
     - 115.7 to 116.8 ps
     - 81.8 to 82.8 ps

The figures are the same in ``func`` and ``shift``.

Resets and test
===============

``rst_n`` may be asserted and released at any time; the block synchronizes
both edges. ``hresetn`` must be asserted and released on ``hclk``, as an
AHB-Lite reset controller provides it. ``scan_en`` and ``scan_mode`` are 0 in
functional use. In test, ``scan_mode`` = 1 hands the core reset to ``rst_n``
directly, and ``scan_en`` = 1 shifts eight chains: chains 0 to 6 on ``clk``
(3,543 or 3,544 flops) and chain 7 on ``hclk`` (85 flops), from ``scan_in[i]``
to ``scan_out[i]``. Every chain inverts at each flop, and the shift
simulation gives each chain's parity.
