====================================
Release 1.5: LAST_ERROR in the metal
====================================

Release 1.5 adds the ``LAST_ERROR`` register (0x03C, see the interface
document, section "Registers") to the 1.4 layout without touching its base
layers. Every cell keeps its master and place, fill and taps included, and M1
is unchanged. The new logic is built from the spare cells of 1.4 and wired on
M2 to M7 and V1 to V7.

Plan
====

The plan below was written after a first trial run of the ECO stage (run 1
below), whose timing it quotes, and before the release layout. Its figures
come from the tools named in each paragraph, run on the 1.4 database
that make rebuilds from main (final DEF sha256 ``24110db8...``, the 1.4
record's).

RTL change and synthesis
------------------------

The patch (``eco/last_error.patch``) keeps the register in the pass
sequencer, next to the issue logic and the command that it copies, because
the issue is one of the latest signals of the core (62 to 70 ps at 833 ps).
It loads ``{antenna, aggressor, code[1:0]}`` when an error record issues and
clears on ``last_error_clear``, a decode of the core registers' execute cycle
at word 0x00F, unless a record issues in the same cycle. The read value is
ORed into bits 7:0 of the core registers' read mux, since no other source
answers at that word, and the fabric decode takes word 0x00F into the range
that it hands to the core.

Synthesis of the patched copy gives 91,674 cells with 24,907 registers,
against 91,742 and 24,899 for 1.4: the eight ``u_sequencer.last_error``
flops, with no clock gate. Synthesis does not rebuild the rest in the same
form, so the patch on the layout is not taken from its cells. A first
comparison of the 1.4 routed netlist with it by ``eco/cone_copy.py`` (the 1.1
ECO's script, with a new ``--focus`` option that holds the word address at
0x00F in part of the patterns) found 55 endpoints changed and copied 121
cells of 16 kinds, most of them not spare kinds. The patch is therefore
written by hand on the 1.4 netlist (``eco/last_error.eco``), in spare kinds,
and proved equal to the patched synthesis before layout.

Logic on the spares
-------------------

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Nets of 1.4 that it reads
   * - fabric decode: the core range takes word 0x00F
     - none: the AO221 input that excluded 0x00F is joined to the range term
       beside it (``u_ahb._0369_/A1`` to ``u_ahb._0144_``)
     - ``u_ahb._0144_``
   * - word 0x00F, the read select and the clear
     - NAND3, NAND2 x 3, NOR2, BUFx6f (SLVT) on the select, BUFx4f on the
       clear
     - word flops, ``u_ahb.u_core._0614_`` (execute write),
       ``u_ahb.u_core._0244_`` (write flag, inverted)
   * - load and change terms
     - NAND2, NAND3 x 2, INVx3 (SLVT)
     - ``net11042`` (pass issue, buffered), ``_3545_`` (error), ``net6973``
       (core reset)
   * - eight register bits, D = load ? new : (change ? 0 : Q)
     - SDFHx1 x 8, OAI22 x 4, and INV + NAND2 + OAI21 for the four other bits
     - ``_3548_`` and ``_2917_`` (code complements), ``_0947_`` to ``_0952_``
       (``setup_command[5:0]`` complements)
   * - read legs to the core registers
     - BUFx6f x 4 and BUFx4f x 4, one at each flop
     -
   * - read term into the read mux
     - OAI21 + INV for each bit, into the input with the most slack
       (``_2896_/C``, ``_2901_/B``, the AND5 inputs E of bits 7:2)
     - 226 to 338 ps of slack at those inputs in 1.4

That is 59 spares: 12 OAI21, 12 INVx2, 8 NAND2, 8 SDFHx1, 5 BUFx4f, 5 BUFx6f,
4 OAI22, 3 NAND3, 1 NOR2 and 1 INVx3, and 13 rewired pins of 1.4 cells (8
read mux inputs, 4 scan inputs and the fabric decode). No tie-high spare is
needed, since every input of each used spare is driven. The 59 freed ties
stay in place, driving nothing, and keep ``dont_touch`` on their nets.

``eco/spare_patch.py`` gives each gate the free spare of its kind nearest to
what it connects to, within the group named in the patch where one is named.
The report of the assignment (``build/eco_1v5/patch/spares.txt``) gives the
farthest connection of each, measured once every gate has its spare:

- word decode and select: group g021, within 4.2 um, and the select's buffer
  28.9 um to the farthest read term;
- load and change: g047 and g046, 23 to 51 um, and 128 um from the clear,
  which crosses from the core registers on one buffer;
- register bits: groups g046 (bits 1:0), g048 (3:2), g056 (5:4) and g047
  (7:6), 4 to 80 um, the longest from the shared load and change nets;
- read legs: one buffer at each flop drives 104 to 157 um to its read term;
- read terms: groups g013, g020, g021, g022, g062 to g065, g071 and g073,
  within 29.5 um of the read mux.

The clear leg and the read legs are longer than the 52 um that the
specification gives a buffer spare ("Spare cells", section "Placement"). They
keep one buffer each, because their paths have over 200 ps of slack at
833 ps; a second buffer would take nine more spares for nothing.

Flops, clock and scan
---------------------

The RTL register has no clock gate, so each spare flop joins an ungated leaf
of ``clk``: the nearest one that also clocks both flops of a scan link, and
the two flops of a group are spliced into that link one after the other.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Leaf
     - Scan enable
     - Spliced before
   * - g046
     - 0, 1
     - ``clknet_leaf_56_clk``
     - ``net1076``
     - ``u_correlator.queue[0][54]``
   * - g048
     - 2, 3
     - ``clknet_leaf_361_clk``
     - ``net1789``
     - ``u_correlator.taps_pass[123]``
   * - g056
     - 4, 5
     - ``clknet_leaf_365_clk``
     - ``net1876``
     - ``u_sequencer.u_queue.check_command[2]``
   * - g047
     - 6, 7
     - ``clknet_leaf_92_clk``
     - ``net1581``
     - ``u_results.read_count[2]``

Chains 3 and 5 take four inverting flops each (g046 and g047, g048 and
g056), so every chain keeps its parity; they grow to 3,549 flops, against
3,544 to 3,546 for the others. The scan shift check reads the chains from
the final netlist. Each leaf takes two sinks, about 6 fF, which the
specification puts at about 4 ps of its delay.

Expected timing
---------------

The specification allows one spare level 83 ps at 833 ps (about 50 ps inside
the dense units). The new paths start or end away from the critical issue
logic: the issue net gains two gate inputs on its buffered copy, and the
execute write one. Slack at SS on the flow's extraction of the trial layout
(``laypnr`` timing of ``6_final.odb`` of the eco_1v5 variant, 833 ps):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.4
     - Trial at 833 ps
   * - new flops' D (load and keep terms)
     - none
     - +164.8 to +245.2 ps
   * - new flops' SI (shift timing at 833 ps)
     - none
     - +690 ps or more
   * - read terms into the read mux
     - 201.9 to 338 ps at the inputs taken
     - +201.9 ps or more through each OAI21
   * - through the pass issue (``_4500_/Y``)
     - +70.3 ps
     - +61.9 ps
   * - through the execute write (``u_ahb.u_core._2389_/Y``)
     - +72.2 ps
     - +65.7 ps

At 941 ps each of these gains 108 ps. Hold at FF on the new flops is read in
sign-off: bits 2, 4 and 6 take their data through one OAI22 from flops on
other leaves, some behind clock gates, and the SI legs come straight from the
flop before them on the same leaf.

ECO runs
========

Every run below started from the 1.4 database that make rebuilds from main,
ran ``eco/metal_eco.tcl`` in the flow variant ``eco_1v5`` and then the flow's
report and GDS steps. Each took 8 s for the ECO stage, of which the detailed
route took 2 s, and about 30 s for the report and GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets changed
     - Result
   * - 1
     - the change list of the plan, 58 spares
     - 156
     - no router violation; the flow's final report gave 8 slew misses of
       322.6 to 322.9 ps at the read terms' A1 pins (limit 320 ps), from the
       read select's NAND2x1 driving eight groups; frozen check: the M1 item
       alone failed, on VIA12 vias
   * - 2
     - the read select on a BUFx6f spare, freed tie nets kept
       ``dont_touch`` (59 spares)
     - 158
     - no slew miss; the layout check failed: chains on ``clk`` of 3,544 to
       3,549 flops, since both flops of each group went into one link and
       two links lay in one chain each
   * - 3
     - each spare flop into the shortest chain with a link within 20 um
     - 169
     - no router violation, no slew, capacitance, setup or hold miss in the
       flow's report (worst setup 9.65 ps, as 1.4's 9.57 ps), layout check
       passes with chains of 3,544 to 3,547 flops; this is the release
       layout

Spares used
===========

Run 3 uses 59 spares (``build/eco_1v5/patch/spares.txt``, and the used ones
are marked in ``srs_tracker_spares.tsv`` of ``make views``).

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Spares
     - Farthest connection
   * - core registers (word decode, read select, clear, read terms)
     - g013, g020, g021, g022, g062 to g065, g071, g073
     - 30: NAND3, 3 NAND2, NOR2, BUFx6f, BUFx4f, 8 OAI21, 8 INVx2, and one
       more INVx2 each in g062, g063, g064
     - 29.5 um within the group's logic; the read select's buffer 28.9 um
   * - pass sequencer (load, change, the eight bits)
     - g046, g047, g048, g056
     - 29: 8 SDFHx1, 4 OAI22, 4 OAI21, 5 NAND2, 2 NAND3, INVx3 (SLVT), 4
       INVx2, and the read legs' 4 BUFx6f and 4 BUFx4f
     - 80 um for the shared load and change nets; 0.4 to 17.4 um from each
       flop to the register that it is spliced before
   * - between them
     - none
     - the clear leg (128 um) and the eight read legs (104 to 157 um) on one
       buffer each
     -

Timing of the new paths
=======================

Slack at SS and hold at FF of run 3 on the flow's extraction (``laypnr``
timing of ``6_final.odb`` with ``6_final.spef``, one corner a session),
beside the plan's estimate. Sign-off's figures for the whole layout are in
the release record of 1.5.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan (trial run 1)
     - 833 ps, SS
     - 941 ps, SS
     - Hold, FF
   * - new flops' D (load, keep and data)
     - +164.8 to +245.2 ps
     - +173.4 to +245.9 ps
     - +281.4 to +353.9 ps
     - +26.2 to +36.0 ps
   * - new flops' SI
     - +690 ps or more
     - +630.5 to +708.0 ps
     - +738.5 to +816.0 ps
     - +18.7 to +47.1 ps
   * - SI of the registers after them
     - none
     - +681.6 to +700.2 ps
     - +789.6 to +808.2 ps
     - +21.2 to +28.4 ps
   * - read terms, through each OAI21
     - +201.9 ps or more
     - +211.1 to +296.7 ps (read mux side), +443.1 to +498.1 ps (flop side)
     - +319.1 ps or more
     - +82.4 ps or more
   * - through the pass issue (``_4500_/Y``)
     - +61.9 ps (1.4: +70.3 ps)
     - +62.1 ps
     - +170.1 ps
     - +100.0 ps
   * - through the execute write (``u_ahb.u_core._2389_/Y``)
     - +65.7 ps (1.4: +72.2 ps)
     - +64.6 ps
     - +172.6 ps
     - +59.3 ps
   * - through the fabric decode (``u_ahb._0369_/Y``)
     - rewire only
     - +689.5 ps
     - +689.5 ps (``hclk``)
     - +109.2 ps
   * - whole layout, worst
     - 1.4: +9.6 ps at 833 ps
     - +9.6 ps
     - +117.6 ps
     - +10.0 ps

One spare level measured
------------------------

The read terms put an OAI21 and an inverter in series on an input of the
read mux, so the change of slack at that input from 1.4 to 1.5 at 833 ps is
the delay of that pair with its wire detour:

.. list-table::
   :header-rows: 1

   * - Bit
     - Spares and distance
     - 1.4
     - 1.5
     - Added
   * - 0
     - g021, 3.7 um
     - +338.4 ps
     - +296.7 ps
     - 41.7 ps
   * - 2
     - g071, 16.0 um
     - +315.4 ps
     - +233.4 ps
     - 82.0 ps
   * - 3
     - g063 and g062, 21.5 um
     - +313.2 ps
     - +231.3 ps
     - 81.9 ps
   * - 4
     - g073 and g021, 29.0 um
     - +315.8 ps
     - +227.0 ps
     - 88.8 ps
   * - 5
     - g065 and g021, 36.2 um
     - +313.1 ps
     - +232.4 ps
     - 80.7 ps
   * - 6
     - g013 and g063, 37.2 um
     - +310.5 ps
     - +211.1 ps
     - 99.4 ps
   * - 7
     - g022 and g064, 37.2 um
     - +317.7 ps
     - +218.7 ps
     - 99.0 ps

The specification allows one spare level 83 ps at the edge of its 31 um
reach and about 50 ps in the dense units, and estimates one cell at 10 to
15 ps plus 2.2 ps for each um of routed distance. Two cells in series came
to 42 ps at 4 um and 81 to 99 ps at 16 to 37 um, up to about 35 ps more than
that estimate for one cell, so such a term keeps within 83 ps only inside
about 30 um. The specification now gives these figures ("Spare cells",
section "Placement").

Nets and masks
==============

The ECO stage changed the pins of 169 nets and took the wires off the 110 of
them that had any (the new nets had none). The frozen check counts the nets
whose routing differs from 1.4 (``nets_rerouted``): see the release record
for its figure, against the ceiling of 200. Every cell kept its master and
place (``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0), and base layers, ports, pins, pin order and outline
pass the frozen check.

``make mask-compare`` merges each GDS layer of 1.4 and 1.5 and compares them
(``scripts/mask_compare.py``, 531 s). Twelve masks differ, so the chip
integrator orders M2 to M7 and V1 to V6 again; V7, M1 and every base layer
are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons, 1.4
     - Polygons, 1.5
     - Differing polygons
     - Differing area
   * - M1
     - 1,368,125
     - 1,368,125
     - 0
     - 0
   * - V1
     - 6,153,126
     - 6,153,124
     - 452
     - 0.146 um2
   * - M2
     - 543,057
     - 543,161
     - 574
     - 4.008 um2
   * - V2
     - 571,407
     - 571,564
     - 781
     - 0.253 um2
   * - M3
     - 301,361
     - 301,528
     - 545
     - 6.911 um2
   * - V3
     - 239,988
     - 240,184
     - 456
     - 0.197 um2
   * - M4
     - 152,635
     - 152,792
     - 338
     - 15.659 um2
   * - V4
     - 158,321
     - 158,469
     - 274
     - 0.158 um2
   * - M5
     - 49,143
     - 49,267
     - 190
     - 12.779 um2
   * - V5
     - 40,603
     - 40,710
     - 143
     - 0.110 um2
   * - M6
     - 21,749
     - 21,849
     - 132
     - 20.047 um2
   * - V6
     - 65,668
     - 65,765
     - 131
     - 0.134 um2
   * - M7
     - 6,889
     - 6,940
     - 63
     - 35.280 um2

The frozen check's item for M1 fails on this layout: it counts each VIA12 as
a change on M1 (161 of them), since a V1 via carries its M1 enclosure, and
every spare pin that the change wires needs one. The merged M1 drawing is
unchanged, so the enclosures lie inside the cells' own M1 pins. The item is
listed in the pending list with a reason that starts with 'tool:', and the
mask comparison stands in for it.

The script was seen to fail on bad inputs: a layer name list in which
``well_drawing`` was written ``WELL_drawing`` (the check named the layer as
missing and exited 1), and a missing GDS file.

Spares left near the status registers
=====================================

Within 31 um of the box of the status counters' flops (``count_byte`` and
``byte_full``, 173.2 to 199.0 um by 47.3 to 82.6 um), the spare list of 1.5
holds 311 spares, of which 23 are used by this change and 288 are free.

.. list-table::
   :header-rows: 1

   * - Kind
     - Free
     - Used by 1.5
   * - INVx2
     - 48
     - 8
   * - NOR2x1
     - 41
     - 1
   * - NAND2x1
     - 37
     - 3
   * - SDFHx1
     - 30
     - 0
   * - NOR3x1
     - 21
     - 0
   * - TIEHIx1
     - 18
     - 0
   * - AOI22x1
     - 15
     - 0
   * - AO22x1, AOI21x1
     - 14 each
     - 0
   * - INVx3 (SLVT), OAI22x1, XOR2x1, XNOR2x1
     - 7 each
     - 0
   * - NAND3x1, BUFx6f (SLVT)
     - 6 each
     - 1 each
   * - BUFx4f, OAI21x1
     - 5 each
     - 1 and 8

The OAI21 spares by the core registers are nearly used up: a later change
there that needs one takes an AOI21 with inverters, or an OAI21 from 31 um
or more away.

Checks of the spare scripts that 1.4 did not try
================================================

Each was seen to fail once on a bad copy of the 1.5 layout (files under
``/var/cache/srs_tracker/eco15/bad``, not committed):

- the clock report, on a DEF whose ``u_sequencer.count_late`` flop has its
  clock pin on an open net: "sink u_sequencer.count_late$_SDFF_PP0_/CLK has
  no clock arrival", 6 faults, exit 1;
- the layout check, on a DEF with a free spare flop spliced into chain 4
  with its clock still tied: "unused spare flops on no chain (on a chain:
  spare_g001_sdfhx1_1)", exit 1;
- the layout check, on a DEF with a used spare flop taken off its chain:
  "every one of 24905 scan flops in exactly one chain (1 in none ...)",
  exit 1, and the scan chain script on the same change in the netlist:
  "1 scan flops are on no chain, for example spare_g047_sdfhx1_1", exit 1.

Working sign-off run
====================

The first whole run of the 1.2 GHz configuration on the release layout
(``signoff run signoff/srs_tracker_1v5_1200.toml --record``, 75 minutes at
four jobs) passed 25 checks and left three failed and one open:

- ``coverage`` and ``mutants`` could not build the extra bench: the coverage
  and mutant builds of the simulator stopped on "'__Vfork_5__sync' was not
  declared in this scope" in the C++ that it wrote for the test, whose three
  ``fork`` blocks stood inside tasks. The plain build of the same bench had
  passed (``bench`` 16 of 16). The forks were replaced by processes of their
  own that the tasks start and wait for; the coverage build then compiled,
  and the test passes as before on the patched RTL, its synthesis and the
  routed netlist, and fails in cases a to g on 1.4.
- ``goals`` found no figure ``bench_last_error_cases``: sign-off takes
  ``FIGURE`` lines from the design's own bench alone, and the test is an extra
  bench. The goal stays, with a pending row whose reason starts with
  'tool:'; ``make last-error-*`` prints the figure in its stead.
- ``frozen``: open on its M1 item, as above.

Its other figures: setup +25.6 ps and hold +6.0 ps at 833 ps, power
84.92 mW, equiv and rtl passing with the spare flops as the new registers.
