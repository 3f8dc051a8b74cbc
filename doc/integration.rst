=================
Integration notes
=================

``srs_tracker`` is handed over as a flat ASAP7 hard macro of 309.204 x
220.860 um with nine SRAM macros inside. One macro serves two speed grades,
with ``clk`` at 1.2 GHz (833 ps) or at 1.0625 GHz (941 ps), and ``hclk`` at
400 MHz (2.5 ns) in both. The functional SDC (``constraints/func.sdc``) gives
the 1.2 GHz grade, and the 1.0625 GHz grade when the environment sets
``CORE_PERIOD_PS=941``. This page gives what the chip integration needs: the
views, pins, supplies, clock latencies, port timing, power, resets and scan.
Unless a figure names another run, it comes from the final layout of release
1.3 (see the README for the commit and the sign-off runs) and from
``make clock-report`` and ``make liberty-check`` on that layout. Release 1.4
is a new layout of the same RTL with spare cells. Its own figures are in the
README's target table and its release record, and where they differ from
1.3's below they are given in the text.

Release 1.5 is a metal-only change of the 1.4 layout that adds the
``LAST_ERROR`` register (0x03C, see :doc:`interface`, section "Registers").
Nothing changes at the pins: the ports, pin shapes, pin order, outline,
supplies and power grid are those of 1.4, and the LEF pins of 1.5 are
identical to 1.4's (``make views-compare``). The masks that change are M2 to
M7 and V1 to V6; M1, V7 and every base layer are unchanged (``make
mask-compare``), so a chip that holds 1.4 takes 1.5 with new masks of those
twelve layers. The Liberty views hold the same arcs; the setup of the
``ahb_haddr`` inputs moves by -128 to +12 ps at SS, because the fabric decode
takes one more word. Clock insertion and skew are those of 1.4 within
0.1 ps (``make clock-report``).

Release 1.6 is a metal-only change of the 1.5 layout. An access that
``hresetn`` abandons in the core ends within six ``clk`` cycles, without its
write if the core has not made it yet, so the first access after a fabric
reset gets its own answer (see :doc:`spec`, section "Resets"). The
pins, LEF pins and Liberty arcs are those of 1.5 (``make views-compare``),
and the masks that change are M2 to M6 and V1 to V5, ten layers; M1, M7, V6,
V7 and every base layer are those of 1.5 (``make mask-compare``).

Views
=====

``make views`` builds the views from the final database into
``build/views``. They are not committed. Both grades take the same files.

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
   * - spare cells
     - ``srs_tracker_spares.tsv``

Each Liberty view is written in a session of its own corner, from the final
SDC without its driving-cell lines. With several corners loaded a view takes
the slow clock-to-output, and a driving cell on the clock port is counted
into every arc. The views define no clock period. Each carries a minimum
period check, of 830.7 ps on ``clk`` and 524.8 ps on ``hclk`` at SS, which
both grades meet. ``srs_tracker_func.sdc`` is the functional SDC itself, so
it takes 833 ps unless ``CORE_PERIOD_PS=941`` is set.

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
compares every port arc with the view of that corner. On the 1.3 layout all
1,478 arcs of each corner agree within 4.5 ps at SS, 3.8 ps at TT and 2.5 ps
at FF. The view takes an ideal edge at the pin, while flat timing has the
SDC's driver drive the wire from the pin to the first cell, so the ports
whose first cell stands far inside differ most. At SS ``ahb_hwrite`` (first
cell about 75 um from the pin) and ``s_axis_re_tdata[118]`` (about 90 um in
from the west edge) need up to 3.8 ps more hold flat than their views state,
and ``s_axis_re_tvalid`` needs 1.7 ps more setup flat (2.1 ps at FF). Keep
at least 5 ps of margin on the AHB-Lite and RE ingress inputs at the chip
level, or time them with the netlist and SPEF. The views' setup and hold
tables include the block's derates, and their clock-to-output tables do not,
so a chip-level timer applies its own cell derate to those. An output pin's
capacitance in a view is the block's own wire to that pin (up to 28.3 fF on
``ahb_hrdata[24]``), which the chip-level timer adds to the load.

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
Releases 1.3 and 1.4 have the pins, pin shapes, pin order and outline of
1.2, which are those of 1.1. Sign-off's frozen check of 1.4 compares them with
the final DEF of 1.3 rebuilt from its commit, so a chip that holds 1.1, 1.2 or
1.3 takes 1.4 without a change.

Supplies
========

VDD and VSS are the M7 straps, vertical, 0.544 um wide at a pitch of 10.8 um
(29 of each, VDD at x = 3.832 + 10.8 k um and VSS at x = 3.16 + 10.8 k um).
The chip's M8 straps should cross them. Sign-off's static drop analysis
feeds the grid at the crossings with M8 straps 40 um apart for each net
(VDD at y = 20 + 40 j um, VSS at y = 40 + 40 j um, five of each), the points
that ``scripts/power_sources.py`` writes from the final DEF.

At the sustained workload the 1.2 layout drops 1.03% (7.2 mV) on its worse
rail, against 1.51% in 1.1, so it uses about a third of each rail's 3% budget,
and the chip grid down to M7 has the rest. The drop rests on the SRAM power below,
which is an estimate.

Power
=====

Sign-off's power check gives 85.4 mW at 1.2 GHz and 79.8 mW at 1.0625 GHz
on the 1.3 layout, and 84.9 mW and 79.3 mW on the 1.4 layout, whose spares
add 0.005 mW of leakage,
at TT in the ``func`` mode, over the ``+test=workload`` run, with activity
from a simulation of the final netlist without cell delays, so glitch power
is left out. Release 1.2 gave 78.9 mW at 1.0625 GHz in the same check. The
parts below are split from each run's power table by
``scripts/power_breakdown.py``.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.2 GHz (mW)
     - 1.0625 GHz (mW)
   * - SRAM macros, from their Liberty views and the requirements' 4 mW for each ``fakeram_256x128`` and 3 mW for the ``fakeram7_64x256`` (estimate)
     - 42.0
     - 41.4
   * - flops
     - 18.5
     - 16.4
   * - clock buffers, inverters and gates
     - 9.6
     - 8.5
   * - datapath and control logic, enable multiplexers
     - 11.6
     - 10.3
   * - repair and hold buffers
     - 3.6
     - 3.2
   * - total
     - 85.4
     - 79.8
   * - leakage, included above
     - 1.3
     - 1.3

The 35 mW that the requirements give the SRAM macros does not scale with the
clock, so the block's own part grows from 44.8 mW to 50.4 mW with the
clock ratio of 1.13.

Leakage at SS, summed from Liberty over every cell of the routed layout
(``make leakage-report``), is 2.430 mW against 2.256 mW in 1.2, 1.160 mW of
it the SRAM macros' Liberty figure. Leakage at SS is about seven times that
at TT.

Clocks
======

The port budgets count from the mean clock arrival at the block's registers,
so the chip clock tree should deliver the neighbours' clocks to match these
arrivals. The mean arrival is sign-off's, over every register. The insertion
range and skew are the late arrivals of every sink, SRAM clock pins included,
from the clock report on the 1.3 layout. The figures are the same in ``func``
and ``shift``, which share one tree, and in both grades, since the period
does not enter a clock arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Insertion range
     - Skew
   * - ``clk``
     - SS
     - 257.8 ps
     - 249.1 to 300.6 ps
     - 51.5 ps
   * - ``clk``
     - TT
     - 199.6 ps
     - 192.0 to 228.9 ps
     - 36.9 ps
   * - ``clk``
     - FF
     - 168.3 ps
     - 161.4 to 196.4 ps
     - 34.9 ps
   * - ``hclk``
     - SS
     - 121.1 ps
     - 127.9 to 129.7 ps
     - 1.8 ps
   * - ``hclk``
     - TT
     - 97.4 ps
     - 102.2 to 104.0 ps
     - 1.8 ps
   * - ``hclk``
     - FF
     - 84.9 ps
     - 88.7 to 90.4 ps
     - 1.6 ps

The mean arrivals are those of the whole sign-off run of the 1.2 GHz grade
(``clocks`` check).

Each SRAM's clock pin hangs on the register tree through its own gate and
arrives at 260.9 to 282.6 ps at SS, 200.2 to 223.8 ps at TT and 167.8 to
194.1 ps at FF, inside the range. The registers behind the clock gates set
both ends of the range at SS and TT. At FF the latest sink is a register on a
leaf in an SRAM channel. The port registers lie within 22.1 ps (SS), 15.7 ps
(TT) and 12.0 ps (FF) of the mean of ``clk`` by the clock report, and within
0.9 ps of the mean of ``hclk``, against 30 ps allowed.

Port timing
===========

The table gives, for each port group in the ``func`` mode, the worst setup
and hold that an input needs at the pin, and the latest and earliest clock to
output, all measured from the edge at the block's clock port, flat, with the
SDC's driver (``BUFx2``) and load (10 fF). The views agree with these within
the differences given above. A negative hold means that data may change that
long before the clock edge at the port. The scan ports are timed in ``shift``
at 100 MHz and are not listed.

.. list-table:: SS
   :header-rows: 1

   * - Group
     - Clock
     - Setup (ps)
     - Hold (ps)
     - Clock to output, max / min (ps)
   * - ``s_axis_re_tdata``
     - ``clk``
     - -5.3
     - 163.8
     -
   * - ``s_axis_re_tvalid``, ``tlast``, ``tuser``
     - ``clk``
     - -47.0
     - 154.3
     -
   * - ``s_axis_re_tready``
     - ``clk``
     -
     -
     - 575.5 / 418.8
   * - ``cmd_data``, ``cmd_valid``
     - ``clk``
     - 24.6
     - 111.7
     -
   * - ``cmd_ready``
     - ``clk``
     -
     -
     - 516.5 / 369.3
   * - ``m_axis_res_tdata``, ``tlast``, ``tvalid``
     - ``clk``
     -
     -
     - 529.5 / 389.0
   * - ``m_axis_res_tready``
     - ``clk``
     - 23.9
     - 132.2
     -
   * - ``rst_n``
     - ``clk``
     - -42.0
     - none (asynchronous)
     -
   * - ``ahb_haddr``, ``hsel``, ``htrans``, ``hwrite``, ``hready``
     - ``hclk``
     - 478.1
     - -28.4
     -
   * - ``ahb_hwdata``
     - ``hclk``
     - 150.7
     - 45.4
     -
   * - ``hresetn``
     - ``hclk``
     - 305.0
     - -71.8
     -
   * - ``ahb_hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     -
     - 586.9 / 275.7

.. list-table:: TT and FF
   :header-rows: 1

   * - Group
     - Setup TT / FF (ps)
     - Hold TT / FF (ps)
     - Clock to output max TT / FF, min TT / FF (ps)
   * - ``s_axis_re_tdata``
     - -35.2 / -49.9
     - 138.8 / 128.6
     -
   * - ``s_axis_re_tvalid``, ``tlast``, ``tuser``
     - -53.4 / -58.2
     - 132.2 / 124.2
     -
   * - ``s_axis_re_tready``
     -
     -
     - 432.1 / 352.9, 318.0 / 258.9
   * - ``cmd_data``, ``cmd_valid``
     - -17.6 / -38.7
     - 102.8 / 106.6
     -
   * - ``cmd_ready``
     -
     -
     - 386.0 / 314.3, 279.5 / 230.3
   * - ``m_axis_res_tdata``, ``tlast``, ``tvalid``
     -
     -
     - 393.5 / 320.2, 291.4 / 236.9
   * - ``m_axis_res_tready``
     - 10.3 / 5.5
     - 110.2 / 102.1
     -
   * - AHB-Lite address phase
     - 314.7 / 222.4
     - -8.1 / 9.9
     -
   * - ``ahb_hwdata``
     - 83.9 / 47.1
     - 44.4 / 49.5
     -
   * - ``hresetn``
     - 194.5 / 133.7
     - -35.5 / -8.5
     -
   * - ``ahb_hrdata``, ``hreadyout``, ``hresp``
     -
     -
     - 399.3 / 295.1, 208.1 / 171.3

The figures are those of ``make liberty-check`` on the 1.3 layout, which reads
the functional SDC at 833 ps. What a port needs at the pin does not depend on
the period. The same port timing with ``CORE_PERIOD_PS=941`` gives the same
figures at SS and FF, so the tables hold for both grades. Since 1.2 the ready
and valid outputs take the core reset from a copy of the synchronizer's
output select, not from a leaf of the core reset's buffer tree. At SS and
833 ps ``cmd_ready`` keeps 153.8 ps of setup slack and ``s_axis_re_tready``
129.8 ps, against 127.7 and 117.5 ps on the 1.2 layout with the same
constraints (``make ready-outputs``).

The core's inputs need 112 to 164 ps of hold at SS because ``clk`` reaches
the registers 249 to 301 ps after the port. Every input's hold at each
corner is less than the earliest register arrival of its clock, so a chip
tree that delivers the neighbours' clock at the mean arrival above leaves
them no hold to meet. ``cmd_ready``, ``s_axis_re_tready`` and
``m_axis_res_tvalid`` leave their registers through the core reset's gate
(the valid and ready outputs are 0 while the core is in reset), so their
clock to output includes two gates after the register.

The neighbours must meet the budgets below, measured from the mean clock
arrival at the block's registers. An input's budget is the time after that
arrival within which the data must reach the pin, so it covers the
neighbour's clock to output and the wire. An output's budget is what the
block leaves the neighbour before the next edge, for the wire and the
neighbour's setup. For hold the budget is 0 both ways, so an input must not
change before the mean arrival, and an output does not. The faster grade
leaves the neighbours 43 to 53 ps less on the core ports, since each core
port keeps its share of the period. The AHB-Lite budget is the same in both.

.. list-table:: Port budgets of the functional SDC
   :header-rows: 1

   * - Ports
     - Clock
     - 1.2 GHz (ps)
     - 1.0625 GHz (ps)
   * - RE ingress (``s_axis_re_*``)
     - ``clk``
     - 337
     - 380
   * - commands (``cmd_*``)
     - ``clk``
     - 372
     - 420
   * - results (``m_axis_res_*``)
     - ``clk``
     - 417
     - 470
   * - AHB-Lite and ``hresetn``
     - ``hclk``
     - 1100
     - 1100
   * - scan chains 0 to 6
     - ``clk``
     - 166.6
     - 188.2
   * - scan chain 7
     - ``hclk``
     - 500
     - 500

The scan budgets are a fifth of the period of the chain's clock, which makes
them 2 ns in ``shift``.

Resets and test
===============

``rst_n`` may be asserted and released at any time. The block synchronizes
both edges and needs it low for at least 8 ``clk`` cycles. ``hresetn`` must
be asserted and released on ``hclk``, as an AHB-Lite reset controller
provides it, for at least 4 ``hclk`` cycles. Each clears its own domain
only, as the specification's reset table gives.

``scan_en`` and ``scan_mode`` are 0 in functional use, and ``scan_mode``
changes only while ``rst_n`` is low. In test, ``scan_mode`` = 1 hands the core
reset to ``rst_n`` directly, and ``scan_en`` = 1 shifts eight chains at up
to 100 MHz (the ``shift`` mode): chains 0 to 6 on ``clk`` with 3,544 to 3,547
flops each and chain 7 on ``hclk`` with 85 flops, from ``scan_in[i]`` to
``scan_out[i]``. ASAP7's scan flop has only an inverted
output, so every chain inverts at each flop, and a pattern comes out
inverted when its chain has an odd length (``make scan-shift`` gives each
chain's parity). The reset synchronizer's two flops are not in a chain.
In 1.3 the chains keep their ports, lengths and parities. Once the clock tree
is built, each chain is walked again one clock leaf at a time, so the order of
the flops in chains 0 to 6 changed, and so did which flops each of them
holds. Chain 7 holds the same flops as in 1.2. The clock gates are open in
shift, since their test enable is ``scan_en``.

Processing latency
==================

A pass at three lanes takes 544 ``clk`` cycles for a comb-2 pass over 272
resource blocks. With the output ready, the record of a lone pass is complete
54 to 65 cycles after the symbol's last RE plus the pass's issue cycles, which
covers the pass setup, lanes, lane sum and taps, hand-off, update and result
FIFO. That is 607 or 608 cycles for a 544-cycle pass and 62 or 63 for an
8-cycle pass. The sustained workload (16 such passes per symbol) takes 8,767
cycles, 8.25 us, from a symbol's last RE to its last record, within the 9,000
allowed (``+test=workload``).

SRAM models
===========

The nine SRAMs are the platform's ``fakeram_256x128`` (eight RE banks) and
``fakeram7_64x256`` (context RAM). Their Liberty views are typical only, so
every path that touches them is an estimate at SS and FF. The constraints
derate their cells by 10% either way, twice the logic's derate. Their power
is the figure that the requirements give, not a model's, so power and IR
drop are estimates too. Their layouts are abstracts: sign-off's DRC and LVS
take them as their LEF pins.

Changes after tape-out
======================

From release 1.4 the layout carries spare cells, so that a change of function
can be made in the metal layers alone, on the masks of M2 to M7 and V1 to V7.
The cells, the fill, the taps and everything up to M1 stay as they are, and so
do the power grid (rails on M1 and M2, straps on M5 to M7), the pins and the
outline. M8 and M9 belong to the chip. The specification's section on spare
cells gives the plan. ``srs_tracker_spares.tsv`` lists every spare with its
kind, location in um, orientation and tie, written by
``scripts/spare_list.py`` from the final DEF.

The spares stand in groups on a 25.92 um lattice over the standard-cell area.
A full group holds inverters, NAND2 and NAND3, NOR2 and NOR3, AOI21, OAI21,
AOI22, OAI22, XOR2, XNOR2, an AO22 as multiplexer, a buffer, two scan flops,
an SLVT buffer and inverter for timing fixes, and a tie-high cell. Light groups
of the common kinds stand between them in the lanes, tap rotators, loop
update and sequencer, and register groups with four flops and multiplexers
stand by the fabric registers. Every spare and tie is named ``spare_``, and
each spare's inputs sit on a tie-low cell of its own.

A change is made on the final database of the release, as follows. Releases
1.5 (``LAST_ERROR``) and 1.6 (the abandoned access) were made this way, 1.6 on
the database of 1.5, and the steps below carry what they found (see their
run records).

#. Synthesize the new RTL for the proofs, but write the change itself by
   hand on the release's netlist, in spare kinds. Synthesis does not keep
   the old structure: for ``LAST_ERROR`` a comparison of the two netlists
   found 121 cells of 16 kinds to copy, against 59 spares written by hand.
   Prove the patched netlist equal to the new synthesis, register by
   register, before the layout (``make eco-1v5-patch-equiv``).
#. Put each new term on the input of the old logic with the most slack, not
   on the net that carries the whole function. The read mux of the core
   registers has 72 ps at its output at 833 ps and 226 to 338 ps at some
   inputs. One spare level costs about 50 ps at SS in the dense units and
   up to about 83 ps elsewhere, and two spare cells in series 41 ps at 4 um
   and 82 to 106 ps at 15 to 37 um. In 1.6 the request went into the OR
   inputs of the execute write's OA211 (over 140 ps of slack), not onto the
   write flag at its third input, which lies on the block's worst path.
#. A net that reaches several groups needs a buffer spare: a NAND2x1
   driving eight read terms in eight groups broke the 320 ps slew limit.
#. In a session on ``6_final.odb``, clear ``dont_touch`` on each spare that
   is used and disconnect its inputs from the tie, keeping ``dont_touch`` on
   the tie net. A spare with an input off its tie is in use by an earlier
   change (59 after 1.5, 63 after 1.6), and ``eco/spare_patch.py`` skips it. Connect the spare into the logic with ``odb`` (inputs that
   stay unused keep the tie where they need a 0 and go to the group's
   tie-high spare where they need a 1).
#. A spare flop's clock pin joins an ungated leaf where the new register has
   no clock gate, or the leaf behind the same clock gate. Its SE pin joins
   the scan enable of its chain, and it is spliced before a register of that
   leaf whose scan predecessor is on the same leaf (a flop on ``hclk`` into
   chain 7 only). The chains cannot be stitched again in metal, so one near
   the change may grow by a few flops more than another (3,544 to 3,547 in
   1.5), and each flop inverts, so a chain that takes an odd number changes
   its parity.
#. Run ``global_route -start_incremental``, destroy the wires of each net
   whose pins changed (``odb::dbWire_destroy``), ``global_route
   -end_incremental`` and ``detailed_route``. Write the result as
   ``6_1_fill.odb`` with its SDC in a new flow variant, and run the stock
   report and GDS steps on it. For 1.5 the router took 2 s for 169 nets and
   moved no more than a few neighbours, and for 1.6 2 s for 15 nets.
#. Sign off with a configuration of its own whose ``[frozen]`` section
   starts from the release's final DEF and keeps ``base_layers``, ``ports``,
   ``pins``, ``pin_order`` and ``outline``, with ``cells_added``,
   ``cells_removed``, ``cells_resized`` and ``cells_moved`` held at 0.
   Equivalence is judged against the new RTL's synthesized netlist. The
   scan shift check walks the new chains. The frozen check's item for M1
   counts every V1 via as an M1 change, so it cannot pass a change that
   wires a spare's pin; compare the GDS layer by layer instead
   (``make mask-compare``), which showed M1 unchanged in 1.5.

A metal-only change cannot add, remove, resize or move a cell, or change a
cell's threshold voltage, since all of these are in the base layers. So it
runs no repair, hold repair, legalization or refill, and a hold miss can only
be mended with spare buffers or inverter pairs as delay. It cannot add a port
or a pin, a clock gate (there is no spare ICG) or an SRAM, and it is bounded
by the spares within reach of the change. A path with less slack than one
spare level (the paths of the specification's speed grades section with
under 50 ps at 833 ps) may be changed only where the change replaces logic
rather than adding it in series, or at 941 ps. The detailed router may move
wires of neighbouring nets, which the frozen check allows on the metal layers.
