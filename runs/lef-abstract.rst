LEF abstract with open pins
===========================

The flow writes the block's abstract with one obstruction the size of the
die on each layer from M1 to M7. On the 1.0 layout that obstruction lay over
every pin shape of M5, M6 and M7: the 181 pins of the north and south edges,
the 206 pins of the west and east edges and the 58 supply straps. A
chip-level router that honours the obstruction has no way onto such a pin.

All figures below come from the 1.0 layout as rebuilt in ``build/flow``,
whose final database, DEF, SPEF and SDC were copied into ``build/lef_work``
(``6_final.def`` with SHA-256 ``de691f26``). The raw abstract was written
there by the flow's ``do-generate_abstract`` with ``FLOW_VARIANT=views`` and
the slow corner only, as the views recipe does it, because ``build/views``
was not ours to rewrite. The layout folder was being rebuilt again while the
checks ran, so ``make lef-check`` was pointed at the copy with
``FLOW_RESULTS``.

Cause and fix
-------------

``scripts/cut_lef_obs.py`` now rewrites the OBS after the views recipe has
written the abstract. It takes the raw abstract, the routed DEF and the
technology LEF. On each layer it removes the obstruction over every pin
shape and for the layer's spacing around it (0.024 um on M5, 0.032 um on M6
and M7). A shape that does not reach the outline gets a channel to the
nearest edge, as wide as the shape with the spacing on each side. Only the
supply straps need one, because every signal pin stands on the outline. The
obstruction stays everywhere else, and nothing is added on M8 or M9. The
script then reads the routed DEF and stops if an opening lays bare a wire or
via of the block, other than a pin's own stub inside that pin's clearance.

The first cut failed the route trial with 224 router markers. The router
takes a large obstruction as wide metal and keeps the 0.072 um of the
spacing table's wide row from it, more than the cut leaves. A wider cut is
not possible: a one-off run of the script with 0.072 um on M4 to M7 stopped
on 13 wire shapes of neighbouring nets that it would have laid bare on M5
and M6. Each cut layer's OBS now states ``SPACING`` with the layer's least
spacing, and the check asks for it.

``scripts/check_lef.py`` has these new rules: an obstruction that overlaps
a pin shape of its layer or comes closer than the layer's spacing, a pin
shape off the outline with no channel free of obstruction, an opening that
lays bare a wire of the block, and a cut layer without ``SPACING`` or
``DESIGNRULEWIDTH``. The coverage rule now allows openings only within a
pin's clearance. The old note that counted OBS over pins is gone.

Route trial
-----------

``make lef-route`` places the abstract at (9.6, 9.6) um in a die of
328.404 x 240.06 um, with a port on the die edge facing each of the 387
signal pins, on the pin's layer. The router runs global and detailed routing
on M2 to M7. ``scripts/check_lef_route.py`` then reads the routed DEF and
counts the nets whose wiring joins the port to the pin, the router's DRC
markers and the wire shapes that overlap the block's OBS or come within the
layer's spacing of it. Each run takes under a second.

The router reached every pin of the 1.0 abstract without a marker. Every
wire ended on a pin under the obstruction, which this router allows for an
obstruction over a pin of the same instance. The trial's own count finds all
387 wire ends on the OBS, so the 1.0 abstract fails it.

Figures
-------

``make lef-check LEF_CHECK_LEF=...`` and ``make lef-route LEF_ROUTE_LEF=...
LEF_ROUTE_DIR=build/lef_route/...`` on each abstract, with the areas from
``scripts/cut_lef_obs.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 abstract
     - cut, no ``SPACING``
     - cut with ``SPACING``
   * - pin shapes under OBS or within spacing, M5 / M6 / M7
     - 181 / 206 / 58
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - OBS removed, M5 / M6 / M7 (um2)
     - none
     - 1.407 / 1.997 / 7,713.683
     - 1.407 / 1.997 / 7,713.683
   * - lef-check faults
     - 4
     - 3
     - 0
   * - trial nets joined from port to pin, of 387
     - 387
     - 387
     - 387
   * - router DRC markers
     - 0
     - 224 (221 spacing, 3 shorts)
     - 0
   * - wire shapes on or beside the OBS
     - 387 on 387 nets
     - 9 on 3 nets
     - 0

In all, 7,717.087 um2 of obstruction is removed. Of that, 6,834.5 um2 lies
under the supply straps themselves (11.3% of M7) and 882.6 um2 is clearance
and channels, 879.1 um2 of it on M7.

The check on the 1.0 abstract::

  FAULT OBS on M5 overlaps 181 pin shapes and comes within 0.024 um of 0 more, first ahb_haddr[0] at [308.352, 220.776, 308.376, 220.86]
  FAULT OBS on M6 overlaps 206 pin shapes and comes within 0.032 um of 0 more, first m_axis_res_tdata[0] at [309.135, 194.176, 309.204, 194.208]
  FAULT OBS on M7 overlaps 58 pin shapes and comes within 0.032 um of 0 more, first VDD at [305.96, 2.151, 306.504, 218.709]
  FAULT OBS on M7 shuts 58 pin shapes off from the outline, first VDD at [305.96, 2.151, 306.504, 218.709]
  LEF check: 4 faults

On the cut without ``SPACING``, the check gave one fault for each of M5, M6
and M7 (``gives no SPACING or DESIGNRULEWIDTH, so a router keeps 0.072 um
from it``). The trial's spacing markers stand at the pins, 117 on the
north edge and 36 on the south edge on M5, 66 on the east edge and 2 on the
west edge on M6 (``Metal Spacing``, ``net:s_axis_re_tvalid inst:u_block``).
The three shorts are nets (``clk``, ``cmd_data[24]``, ``cmd_data[28]``)
that dropped onto their M5 pin through the M6 obstruction.

On the final abstract::

  note: OBS on M5 leaves 1.407 um2 open around 181 pin shapes
  note: OBS on M6 leaves 1.997 um2 open around 206 pin shapes
  note: OBS on M7 leaves 7713.683 um2 open around 58 pin shapes
  LEF check: 0 faults

  nets joined from port to pin: 387
  nets not joined: 0
  router DRC markers: 0
  wire or via shapes on the block's OBS or within its spacing: 0 on 0 nets
  LEF route trial: pass

What was not checked
--------------------

``make views`` was run once with its folders moved under ``build/lef_work``
(``FLOW_WORK`` and ``VIEWS`` set, ``-o`` on the final GDS), on a copy of the
layout of 23:11 with the same DEF. It took 56 seconds at four threads and
wrote the same cut abstract, and ``make lef-check`` and ``make lef-route``
passed on that copy. It was not run into ``build/views``. The abstract of
the 1.1 ECO layout has not been cut or tried.

The trial is a best case for the chip. Each port faces its pin across a
clear 9.6 um margin, so it tests how a pin is reached and nothing of
congestion or pin order at the chip level. The supply straps were not
routed, and the M8 straps that should reach them were not tried. Only the
team's router was tried. It let every wire land on a covered pin, so
another router may judge the 1.0 abstract, and the ``SPACING`` statement,
differently.

The check of bared wiring computes wire widths from the layer or the net's
non-default rule and takes the default extension at wire ends. It was seen
to fail on an abstract with a 5 um window cut into the M5 obstruction
(wires of ``_0242_``, ``_0859_`` and ``_0908_`` laid bare). The rule for a
pin shape off the outline was seen to fail on the 1.0 abstract only, with
the supply straps.
