Clock tree margin
=================

On the layout of the frozen RTL the ``clk`` tree came out at 78.2 ps of skew
and 310.9 ps of late insertion at SS, against caps of 80 and 350 ps. Route 9,
before the RTL freeze, had 50.3 and 274.1 ps. The relayout with the stronger
``scan_en`` tree (``add8021``) was worse again, at 81.1 ps. A later ECO moves
the tree, so we want at least 10 ps of the skew cap and 25 ps of the insertion
cap in hand at SS, in both modes.

Diagnosis
---------

The clock report (``make clock-report``) now puts every sink in one group:
SRAM clock pins, port registers, registers behind a clock gate, registers on
a leaf in an SRAM channel, and the rest of the tree. On the frozen layout:

.. list-table:: ``clk`` late arrival at SS, func mode, frozen layout
   :header-rows: 1

   * - Group
     - Sinks
     - Earliest (ps)
     - Latest (ps)
   * - tree
     - 14,401
     - 232.7
     - 265.4
   * - gated
     - 9,466
     - 240.7
     - 310.9
   * - channel
     - 649
     - 236.2
     - 267.8
   * - port
     - 292
     - 238.3
     - 268.1
   * - sram
     - 9
     - 234.1
     - 277.0

Every group but one ends near 268 ps. The gated group ends 43 ps later, and
all of its late sinks are the 128 ``read_data`` registers of bank 7, at 303
to 311 ps. The expanded clock path shows why::

  g_bank[7].u_bank.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)        9.5 fF  121.2 ps slew  56.6 ps
  clkbuf_0_g_bank_7__u_bank__0268_/A (BUFx24_ASAP7_75t_SL)              122.3 ps slew   6.3 ps

The tree builder set the root buffer of bank 7's gated branch at the centre
of its sinks, 62.9 um from the gate, and the ICGx1 drove that wire with a
slew of 121 ps. In bank 1 the same gate sees 2.0 fF and its output takes
24.1 ps. The other 21 gates of the design had their roots within 15 um
(measured from the DEF), and only two beyond 5 um (6.5 and 14.1 um, both in
the loop update).

Bank 7's registers read the SRAM outputs and stand in the channel beside it
(the clock tree hook moves cells on SRAM signal nets there), while the gate
stands at the bank's enable logic, so the centre of the branch's sinks lay
across the bank. Route 9 predates the channel regions.

Fix
---

``flow/cts_post.tcl`` now moves each root buffer of a gated branch that
stands more than 5 um from its gate beside the gate, and into the gate's
region, before legalization and timing repair. In this layout it moved three
roots: bank 7's by 62.9 um and the two in the loop update.

Results
-------

Run ``build/v5`` has the gated roots moved and the ``scan_en`` repair of
:doc:`post-route-eco`, and the final layout adds the post-route ECO. The
clock report reads each routed layout with its extracted parasitics. The
figures are the same in func and shift mode.

.. list-table:: ``clk`` tree, routed layout
   :header-rows: 1

   * - Layout
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - route 9
     - 223.8 to 274.1
     - 50.3
     - 148.5 to 179.1
     - 30.6
   * - frozen RTL (second sign-off run)
     - 232.7 to 310.9
     - 78.2
     - 154.6 to 198.3
     - 43.7
   * - ``add8021`` relayout
     - 231.4 to 312.5
     - 81.1
     - not read
     - not read
   * - gated roots moved (``build/v5``)
     - 231.3 to 276.9
     - 45.6
     - 153.1 to 191.2
     - 38.0
   * - final layout (``build/v6``, with the ECO)
     - 232.9 to 275.3
     - 42.5
     - 153.7 to 189.1
     - 35.4

The gated group now ends at 266.7 ps at SS. The latest sink is bank 7's SRAM
clock pin at 276.9 ps, whose buffer hangs on the input of the nearest leaf.
On the final layout that leaves 37.5 ps of the skew cap and 74.7 ps of the
insertion cap at SS. Sign-off's own skew figure for it is 31.1 ps.
