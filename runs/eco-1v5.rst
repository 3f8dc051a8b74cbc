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

The plan below was written before the first ECO run on the layout, and its
figures come from the tools named in each paragraph, run on the 1.4 database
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
