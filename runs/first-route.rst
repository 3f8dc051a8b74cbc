=====================================
First clock tree, route and GDS
=====================================

The netlist of the floorplan comparison (three lanes, split floorplan) was
taken through the clock tree, repair, routing and GDS at 8 threads, nine
times, each run changing what the last one showed. The figures are the
router's and the timer's own, with parasitics extracted from the routed layout;
sign-off was not run on these layouts.

The first tree, built of LVT buffers, reached 318 to 387 ps of insertion at
SS against the 350 ps cap. An SLVT tree (BUFx24 root, BUFx8 to 16 below) came
to 236 to 274 ps, but 496 register clock pins had more than 60 ps of slew at
TT, because leaf buffers of the registers in the enclosed channels stood
35 um away, across a bank. The placer treats the channel regions as fences
for cells that are not members, so the tree builder could not put its leaves
there. Leaves whose registers all lie in one channel now join its region and
move to their registers' centre, and every cell on an SRAM signal net joins
the SRAM's channel before the tree (1,383 cells), which also cured three
INVx1 drivers that had to reach 120 to 139 um to a bank's data pins.

Freeing ``scan_en`` for repair made false setup paths at 941 ps, so the shift
constraints are loaded as a second mode in the repairs instead. That also
times the chains and the ``rst_n`` hold path in shift.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after tree
     - WNS final
     - Hold final
     - Clock slew over 60 ps
     - DRC
   * - 1
     - LVT tree
     - -56.4 ps
     - not routed
     -
     -
     -
   * - 2
     - SLVT tree
     - +16.4 ps
     - not routed
     -
     - 496 pins
     -
   * - 4
     - channel leaves in their regions
     - +18.7 ps
     - +23.5 ps
     - +7.1 ps
     - 0
     - 4
   * - 6
     - SRAM net cells in the channels
     - +18.3 ps
     - +21.1 ps
     - +8.9 ps
     - 0
     - 4
   * - 9
     - both modes in the repairs, hold margin 15 ps
     - +18.2 ps
     - +13.5 ps
     - +8.0 ps (FF)
     - 0
     - 4

Run 9 after global route had 69 gcell edges over the adjusted capacity, all
with free tracks, and no slew or capacitance violation. The clock report on
the routed layout with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - skew
     - SRAM clock pins
     - port registers from their mean
     - ``hclk`` insertion
   * - SS
     - 223.8 to 274.1 ps
     - 50.3 ps
     - 232.2 to 269.3 ps
     - 18.1 ps
     - 113 to 114 ps
   * - FF
     - 148.5 to 179.1 ps
     - 30.6 ps
     - 155.9 to 179.1 ps
     - 14.7 ps
     - 79 to 80 ps

Both modes give the same tree. The register clock pin slew at TT is at most
38.7 ps. The routed netlist has 126,724 standard cells (19,460 um2, 36.7% of
the core), of which 3.89% are SLVT, all of them in the clock tree.

The four DRC markers that the router could not clear lie where the upper
bank of each column abuts the lower one: ``rd_out[0]`` at the upper bank's
bottom edge breaks M4 spacing against the lower bank's obstruction. The
floorplan now stands the upper bank one row higher.

Double width on the clock root nets is not a legal M4 width on ASAP7 (the
width table is 24, 120 and 216 nm), so the root nets keep double spacing at
the least width.

Not checked on these layouts: sign-off's own timing, IR drop (the flow's
estimate with its own sources read 21.8 mV, 3.5%, against the 3% limit), DRC
and LVS by the sign-off decks, and equivalence of the routed netlist.
