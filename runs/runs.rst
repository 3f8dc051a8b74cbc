====
Runs
====

One line for each layout run that reached a stage worth recording. Timing is
at SS in ``func`` (setup) and at FF (hold), from the layout tool's own timer
unless the line says sign-off. Overflow is global-route gcell edges over the
adjusted capacity. Area is standard-cell area. The records beside this file
give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - split floorplan
     - global placement
     - -44.4 ps (ideal clocks)
     - -2.07 ns
     - +14.1 ps (ideal)
     - 86
     -
     - 17,530 with scan
     - floorplan-comparison
   * - west floorplan
     - global placement
     - -49.1 ps (ideal clocks)
     - -0.73 ns
     - +17.2 ps (ideal)
     - 578
     -
     - 17,530 with scan
     - floorplan-comparison
   * - route 1, LVT tree
     - clock tree
     - -56.4 ps
     - -138.3 ns
     - +5.2 ps
     -
     -
     -
     - first-route
   * - route 2, SLVT tree
     - global route
     - +50.9 ps
     - 0
     - +10.0 ps
     - 260
     -
     - 19,250
     - first-route
   * - route 4, channel leaves
     - GDS
     - +23.5 ps
     - 0
     - +7.1 ps
     - 214
     - 4
     - 19,196
     - first-route
   * - route 6, SRAM net cells in channels
     - GDS
     - +21.1 ps
     - 0
     - +8.9 ps
     - 85
     - 4
     - 19,196
     - first-route
   * - route 9, both modes in repair
     - GDS
     - +13.5 ps
     - 0
     - +8.0 ps
     - 69
     - 4
     - 19,460
     - first-route
   * - relayout at RTL freeze
     - GDS, whole sign-off run
     - +53.8 ps
     - 0
     - 0 violations
     - 190, all with free tracks
     - 0 (sign-off drc passes)
     - 19,625
     - second-signoff
   * - slew margins 30% in the repairs
     - GDS, sign-off electrical only
     - +39.2 ps
     - 0
     - 0 violations
     - 52, all with free tracks
     - 0
     - 19,640
     - second-signoff
   * - ``scan_en`` tree at three times the least drive
     - GDS, sign-off electrical only
     - +41.4 ps
     - 0
     - 0 violations
     - 70, all with free tracks
     - 0
     - 19,646
     - second-signoff
   * - final layout: gated roots moved, ``scan_en`` free in repair, ECO stage
     - GDS, whole sign-off run (PASS)
     - +23.9 ps (sign-off)
     - 0
     - +8.9 ps (sign-off)
     - 149, all with free tracks
     - 0 (sign-off drc passes)
     - 19,371
     - whole-signoff
   * - 1.1 ECO, top byte compared, cone copies
     - post-route ECO stage
     - -176.1 ps (from -544.9 before repair)
     -
     - +9.7 ps (before repair)
     -
     - 0
     - 1.0 + 594 - 582 cells
     - eco-1v1
   * - 1.1 ECO, four flags, cone copies
     - GDS
     - +10.4 ps (from -181.5 before repair)
     - 0
     - +9.6 ps
     -
     - 0
     - 1.0 + 508 - 515 cells
     - eco-1v1
   * - 1.1 ECO, four flags, patch points, flags on the chains
     - GDS, whole sign-off run
     - +23.9 ps (sign-off)
     - 0
     - +8.6 ps (sign-off)
     - incremental, 179 nets
     - 0
     - 19,380
     - eco-1v1
   * - 1.2 run B, SRAM gates sized as leaves, pins by the pin placer
     - GDS, partial sign-off run
     - +32.5 ps (sign-off)
     - 0
     - +11.1 ps (sign-off)
     - not read
     - 0
     - not read
     - power-1v2
   * - 1.2 run E, pins of 1.1, LVT gated branches, RVT swap after routing
     - GDS, partial sign-off run
     - +21.5 ps (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - not read
     - 0
     - not read
     - power-1v2
   * - 1.2 run H, swaps taken back below 15 ps, ready outputs' own reset copy
     - GDS, whole sign-off run (four checks failed on one buffer name, passed after the rename)
     - +15.6 ps (sign-off)
     - 0
     - +4.4 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 19,171
     - power-1v2
   * - 1.2 run H again, on ``8629e06``, layout of ``3912734``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +15.6 ps (sign-off)
     - 0
     - +4.4 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 19,171
     - power-1v2
   * - 1.2 release run, fresh clone of ``769a3b8``
     - GDS, sign-off with ``--release``, SIGNOFF FAIL (frozen: the 1.1 DEF was not built first)
     - +15.6 ps (sign-off)
     - 0
     - +4.4 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 19,171
     - release-1v2
   * - 1.2 release run, fresh clone of ``e54cd89``
     - GDS, sign-off with ``--release``, SIGNOFF PASS
     - +15.6 ps (sign-off)
     - 0
     - +4.4 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 19,171
     - release-1v2
   * - 1.3 run A, constraints at 833 ps
     - GDS, partial sign-off run
     - +12.2 ps (sign-off, 833 ps)
     - 0
     - +12.1 ps (sign-off)
     - not read
     - 0
     - 19,575
     - speed-1v3
   * - 1.3 run B, scan chains walked by clock leaf
     - GDS, partial sign-off run
     - +11.1 ps (sign-off, 833 ps)
     - 0
     - +7.9 ps (sign-off)
     - not read
     - 0
     - 18,329
     - speed-1v3
   * - 1.3 run B, whole run of the 1.2 GHz grade with ``--record`` on ``dd192e4``
     - GDS, SIGNOFF PASS
     - +11.1 ps (sign-off, 833 ps)
     - 0
     - +7.9 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,099
     - speed-1v3
   * - 1.3 release run, fresh clone of ``12159f4``, both grades
     - GDS, sign-off with ``--release``, SIGNOFF PASS for both
     - +11.1 ps at 833 ps, +119.1 ps at 941 ps (sign-off)
     - 0
     - +7.9 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,099
     - release-1v3
   * - 1.4 run A, the first spare plan
     - GDS
     - +7.7 ps (833 ps)
     - 0
     - +10.8 ps
     - not read
     - not read
     - not read
     - spares-1v4
   * - 1.4 run B, the revised spare plan
     - stopped after routing: spare flops' clock pins open
     -
     -
     -
     -
     -
     -
     - spares-1v4
   * - 1.4 run C, spare clock pins tied
     - GDS; sign-off could not read its netlist (a tie cell and its net had one name)
     - +9.6 ps (833 ps)
     - 0
     - +10.0 ps
     - 1 track
     - not read
     - 18,295 (sign-off)
     - spares-1v4
   * - 1.4 run D, tie nets named apart (``cd07b4f``)
     - GDS, partial sign-off run (structure, equiv, frozen, size, placement)
     - +9.6 ps (833 ps)
     - 0
     - +10.0 ps
     - 1 track
     - not read
     - 18,295 (sign-off)
     - spares-1v4
   * - 1.4 release run, fresh clone of ``e81b2e8``, both grades
     - GDS, sign-off with ``--release``, SIGNOFF PASS for both
     - +25.5 ps at 833 ps, +121.8 ps at 941 ps (sign-off)
     - 0
     - +6.1 ps (sign-off)
     - 1 track
     - 0 (sign-off drc passes)
     - 18,295
     - release-1v4
   * - 1.5 ECO run 1, the planned change on 58 spares
     - metal-only ECO stage and GDS; flow report: 8 slew misses at the read terms
     - +9.7 ps (833 ps)
     - 0
     - +10.0 ps
     - not read (detailed route only)
     - 0 (router)
     - 18,295
     - eco-1v5
   * - 1.5 ECO run 2, read select on a buffer
     - metal-only ECO stage and GDS; layout check: chains 3,544 to 3,549
     - +9.7 ps (833 ps)
     - 0
     - +10.0 ps
     - not read
     - 0 (router)
     - 18,295
     - eco-1v5
   * - 1.5 ECO run 3, spare flops into the shortest chains
     - GDS, whole sign-off of the 1.2 GHz grade (``--record``): coverage and mutants could not build the test
     - +25.6 ps at 833 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,295
     - eco-1v5
   * - 1.5 release run, fresh clone of ``fe12cd0``, both grades
     - GDS, sign-off with ``--release``: SIGNOFF FAIL for both on the two 'tool:' items alone, own checks all pass
     - +25.6 ps at 833 ps, +124.1 ps at 941 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,295
     - release-1v5
   * - 1.6 ECO run, the abandoned-access change on 4 spares of 1.5
     - GDS, whole sign-off of the 1.2 GHz grade (``--record``): SIGNOFF OPEN on the two 'tool:' items alone
     - +25.6 ps at 833 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,295
     - eco-1v6
   * - 1.6 release run, fresh clone of ``1dbd0c8``, both grades
     - GDS, sign-off with ``--release``: SIGNOFF FAIL for both on the two 'tool:' items alone; own checks pass but ``ready-outputs`` (4.4 ps, reference register)
     - +25.6 ps at 833 ps, +124.1 ps at 941 ps (sign-off)
     - 0
     - +6.0 ps (sign-off)
     - not read
     - 0 (sign-off drc passes)
     - 18,295
     - release-1v6
