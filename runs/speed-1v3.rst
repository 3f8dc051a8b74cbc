===========================
The 1.2 GHz grade in 1.3
===========================

Release 1.3 closes the block at 833 ps with the RTL of 1.2. The timing plan
is in the specification ("Speed grades"), and the starting point is the
record of 1.2 timed at 833 ps: -101.2 ps and -121.3 ns, all of it in
arithmetic and control paths of 10 to 28 levels whose cells were half RVT.
This record gives the layout runs that led to the release layout, what each
change gained against the plan, and the figures that moved.

Runs
====

Each run is ``make final`` at 8 threads, and the figures are from the flow's
logs and from the own checks on its layout, unless a line names a sign-off
run (``--only slack,electrical``, with ``clocks`` for run A).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A (the constraints and flow of ``da58bac``)
     - constraints at 833 ps, so synthesis and every repair aim at the new
       period; the RVT swap after routing keeps its 40 ps margin, now at
       833 ps
     - the repair after the clock tree went from -92.8 ps to +7.8 ps; after
       routing +9.1 ps before the post-route stage and +2.8 ps after its RVT
       swap (9,396 cells). Sign-off: setup +12.2 ps, hold +12.1 ps,
       electrical and clocks pass. 22,996 hold buffers, 19,575 um2 of
       standard cells, SLVT 4.46%
   * - A again
     - the same inputs, started once more to see that the flow repeats
     - equal to A through the clock tree stage (slack, hold buffers and
       the stage's database), then stopped for run B
   * - B (``b00f112``)
     - each scan chain walked again one clock leaf at a time once the tree
       stands
     - hops between leaves 17,619 before the walk and 2,600 after; 7,510
       hold buffers (6,401 at the tree, 936 after global routing, 173 in
       the post-route stage); +19.0 ps before the post-route stage, +2.3 ps
       after its RVT swap (15,224 cells). Sign-off: setup +11.1 ps, hold
       +7.9 ps. 18,329 um2 of standard cells, SLVT 5.99%. Release layout

What each change gained
=======================

The plan expected the whole miss back from synthesis at the new period and
repairs free to use LVT and SLVT on the paths that need them, with no change
to the RTL. That held. The worst path class went from -101.2 ps to +2.3 ps
on the flow's extraction, and sign-off reads +11.1 ps. Retiming, which the
plan kept in reserve, was not needed. No register, cycle or value moved.

.. list-table:: Setup at SS, 833 ps, flow's SPEF (``make path-classes``)
   :header-rows: 1

   * - Path class
     - 1.2
     - 1.3 (run B)
     - SLVT cells on worst paths, 1.3
   * - tap rotators
     - -101.2 ps
     - +2.3 ps
     - 855
   * - lane multiply and derotation
     - -97.0 ps
     - +6.2 ps
     - 684
   * - loop update
     - -89.8 ps
     - +17.5 ps
     - 848
   * - sequencer and queue
     - -77.1 ps
     - +22.7 ps
     - 543
   * - fabric registers
     - -67.2 ps
     - +42.1 ps
     - 20
   * - lane sum
     - -65.4 ps
     - +43.4 ps
     - 36
   * - tap accumulators
     - -64.4 ps
     - +56.6 ps
     - 0
   * - result stream
     - -63.0 ps
     - +41.0 ps
     - 21
   * - context RAM
     - -60.2 ps
     - +40.1 ps
     - 12
   * - ingress
     - -57.7 ps
     - +46.2 ps
     - 6
   * - bank writes
     - -25.5 ps
     - +103.7 ps
     - 0
   * - gather
     - +24.6 ps
     - +64.2 ps
     - 35
   * - ports
     - +52.8 ps
     - +76.0 ps
     - 141
   * - clock gate enables
     - +82.4 ps
     - +125.4 ps
     - 10
   * - bank read to lane
     - +238.2 ps
     - +273.8 ps
     - 0
   * - SRAM inputs
     - +324.3 ps
     - +373.6 ps
     - 0

Each SLVT cell is counted once, in the class of the worst path that it lies
on. These are 3,211 of the layout's 6,505 SLVT cells. The rest are the clock
tree's buffers (525), repair buffers and cells that lie on no endpoint's
worst path.

The classes near zero are those that the RVT swap after routing works on
last. It moves any logic cell whose paths keep 40 ps, and takes a swap back
around an endpoint that falls below 15 ps, so the slack that the repairs win
beyond that is spent on leakage. Run B won 10 ps over run A before the swap
and gave it to 5,828 more RVT cells.

The scan walk was not in the plan's first list. The hold report of 1.2 put
82% of its 22,765 hold buffers on scan inputs, and run A had 18,383 hold
buffers after the clock tree alone. Chain neighbours on one leaf needed a
buffer in 9% of 7,162 hops, and neighbours on different leaves in 81% of
17,352. Walking each chain leaf by leaf cut the hold buffers by two thirds
and the standard-cell area by 1,246 um2, and gave the repair after the clock
tree 10 ps more setup slack to start from.

Hold
====

Sign-off's hold at FF is +7.9 ps in run B, against +12.1 ps in run A and
+4.4 ps in 1.2. The hold buffers, by the pins that they reach
(``scripts/hold_report.py`` on each layout's netlist with the power table of
its sign-off run, 1.2's release run and the whole run of the 1.2 GHz grade on
``dd192e4``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.2 buffers
     - 1.2 area, power
     - 1.3 buffers
     - 1.3 area, power
   * - scan inputs (shift mode's path)
     - 18,582
     - 1,520 um2, 0.479 mW
     - 3,058
     - 235 um2, 0.068 mW
   * - SRAM inputs
     - 2,086
     - 183 um2, 0.089 mW
     - 2,815
     - 250 um2, 0.219 mW
   * - flop data inputs
     - 1,607
     - 134 um2, 0.058 mW
     - 1,549
     - 126 um2, 0.043 mW
   * - more than one kind
     - 490
     - 40 um2, 0.015 mW
     - 88
     - 7 um2, 0.004 mW
   * - all
     - 22,765
     - 1,878 um2, 0.642 mW
     - 7,510
     - 619 um2, 0.334 mW

The SI and D hold checks carry no mode condition, so the scan input buffers
count in both modes' timing, and they draw power in ``func`` too. Every hold
buffer is RVT after the post-route swap. The SRAM inputs now take the
largest share. They need 50 ps of hold at every corner, and their registers
sit on the same leaves as the macro's clock gate. An SRAM clock that arrives
earlier than its input registers would take some of these buffers away, and
was not tried.

Power
=====

Sign-off's power over the workload is 85.36 mW at 1.2 GHz (goal 95.0 mW) and
79.76 mW at 1.0625 GHz (goal 103.0 mW), against 78.89 mW for 1.2 at
1.0625 GHz. At 1.2 GHz the block's own cells take 50.36 mW and the SRAM
estimate of the requirements 35.0 mW. The estimate behind the
95.0 mW goal, 84.4 mW from 1.2's figure with all but the SRAM estimate and the leakage scaled
by the clock ratio, is within 1 mW of the result.

Figures that moved
==================

The own checks on run B's layout, before the whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - leakage at SS (``make leakage-report``)
     - 2.256 mW
     - 2.430 mW (+7.7%)
   * - SLVT share of routed cells
     - 2.80%
     - 5.99%
   * - cells moved to RVT after routing
     - 10,026
     - 15,224
   * - hold buffers
     - 22,765
     - 7,510
   * - ``clk`` insertion at SS (``make clock-report``)
     - 241.2 to 304.2 ps, skew 63.0 ps
     - 249.1 to 300.6 ps, skew 51.5 ps
   * - ``clk`` insertion at FF
     - 157.2 to 206.1 ps, skew 48.8 ps
     - 161.4 to 196.4 ps, skew 34.9 ps
   * - port registers from the mean, SS / FF
     - 19.9 / 16.9 ps
     - 22.1 / 12.0 ps
   * - ready outputs at SS, 833 ps (``make ready-outputs``)
     - ``cmd_ready`` 127.7 ps, ``s_axis_re_tready`` 117.5 ps
     - 153.8 ps, 129.8 ps

.. image:: layout-1v3.png

The layout keeps the floorplan of 1.2: banks at the west and east edges, the
context RAM east of the centre, the lanes and tap rotators between them.
