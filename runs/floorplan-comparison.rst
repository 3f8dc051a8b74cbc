=====================================
Floorplan candidates at placement
=====================================

The two bank arrangements of the plan were placed from the same netlist
(three lanes, 105,601 logic cells), with the same outline, grid, scan swap and
stitch, at 4 threads. The outline is derived from that netlist: 17,529.7 um2
of cells with scan flops plus 12,791.9 um2 of macros at 46% gives
65,916.5 um2 of core. With a margin of 2.16 um (8 rows, 40 sites) the die is
308.826 x 220.590 um, exactly 1.4:1, and the core 304.506 x 216.270 um
(46.04%). A stack of two banks with its halos is 170.2 um high, which leaves
about 23 um above and below it.

.. list-table::
   :header-rows: 1

   * - Figure
     - split: two columns at each of west and east
     - west: four columns at the west edge
   * - read-bus wire length, 1,024 nets, global placement
     - 35.7 mm
     - 49.3 mm
   * - global-route overflow (nearly all on M6)
     - 86
     - 578
   * - total wire length
     - 1.30 m
     - 1.26 m
   * - worst setup slack, SS, ideal clocks
     - -44.4 ps
     - -49.1 ps
   * - total negative slack
     - -2.07 ns (138 endpoints)
     - -0.73 ns (72 endpoints)
   * - worst hold slack, ideal clocks
     - +14.1 ps
     - +17.2 ps

Two draws of each on an earlier netlist gave the same pattern: the west
arrangement has a read bus about half again as long and four to seven times
the overflow, at its mouth on M6 where the outer columns' buses cross the
inner ones. The worst slack moved by up to 30 ps between draws, so the slack
difference between the two is within the noise. The split arrangement is
kept.

The worst paths of the split placement, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack
     - Failing endpoints
   * - ``u_correlator.u_setup`` (residue walk)
     - -44.4 ps
     - 12
   * - lanes
     - -40.5 ps
     - 59
   * - taps
     - -36.8 ps
     - 53
   * - ``u_update``
     - -28.8 ps
     - 12
   * - ``m_axis_res_tdata`` (output port)
     - -5.1 ps
     - 1

The worst is a ripple chain of about 13 full adders behind the setup's walk
increment, so it is logic depth, not wire. The placement picture shows the
bank address, data and output registers (266 a bank) and the context RAM's 520
in their channels, the ingress logic in the band above the west stacks, the
lanes and multipliers in the west of the centre and the update logic around
the context RAM. No unrelated logic entered the channels, so no soft
blockages were added at their mouths.

The placed WNS of -44.4 ps is within the 47 ps (5% of the period) that the
plan asks for before routing. Not run here: post-placement repair, hold in
shift mode along the chains, IR drop and the DRC of the M6 to M7 cuts.
