=============================================
Release 1.2 timed at 833 ps, before any change
=============================================

Before anything was changed for the 1.2 GHz grade we timed the routed layout
of release 1.2 with the functional constraints of the new grade: a period of
833 ps, 28 ps of setup uncertainty, 5% derates, and port budgets of 337, 372
and 417 ps. The layout is the final database of 1.2, rebuilt from its release
commit ``6d9c5e9`` by ``make release-1v2``, with the flow's extracted SPEF, at
SS. ``make path-classes`` runs ``scripts/path_classes.tcl`` on it and on the
present layout, and the tables below are from that script's first run on
1.2 (``build/path_classes/release_1v2.txt``).

The script takes the worst setup path of every endpoint, classes it by its
ends, and lists the worst 20 paths of each class with their cell levels,
their cell and wire delay and the threshold voltage of their cells. Wire
delay here is the RC delay from a driver's pin to the load's pin; the time
that a driver spends charging its wire is in the cell delay.

Slack by path class
===================

Worst setup slack is -101.2 ps and the total negative slack -121.3 ns, over
2,578 failing endpoints of 51,319.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst slack (ps)
     - Endpoints
     - Failing
     - Below -60 ps
     - TNS (ns)
   * - tap rotators
     - -101.2
     - 2,492
     - 507
     - 226
     - -27.0
   * - lane multiply and derotation
     - -97.0
     - 2,757
     - 508
     - 177
     - -24.4
   * - loop update
     - -89.8
     - 10,474
     - 913
     - 284
     - -42.0
   * - sequencer and queue (with pass setup)
     - -77.1
     - 18,507
     - 525
     - 172
     - -23.9
   * - fabric registers
     - -67.2
     - 1,421
     - 28
     - 3
     - -1.2
   * - lane sum
     - -65.4
     - 573
     - 6
     - 2
     - -0.3
   * - tap accumulators
     - -64.4
     - 448
     - 40
     - 1
     - -1.0
   * - result stream
     - -63.0
     - 2,146
     - 35
     - 2
     - -0.8
   * - context RAM
     - -60.2
     - 1,044
     - 6
     - 1
     - -0.3
   * - ingress
     - -57.7
     - 1,732
     - 8
     - 0
     - -0.4
   * - bank writes (ingress to the bank input registers)
     - -25.5
     - 1,441
     - 2
     - 0
     - -0.05
   * - gather
     - +24.6
     - 2,108
     - 0
     - 0
     - 0
   * - ports
     - +52.8
     - 360
     - 0
     - 0
     - 0
   * - clock gate enables
     - +82.4
     - 255
     - 0
     - 0
     - 0
   * - bank read to lane
     - +238.2
     - 4,192
     - 0
     - 0
     - 0
   * - SRAM inputs
     - +324.3
     - 1,368
     - 0
     - 0
     - 0

The two wire-bound risks that the requirements name do not limit the faster
grade. The bank read bus has a register at the bank's pins and another at
the centre, and keeps 238 ps. The lane sum is registered once for each tap
rotator, and the worst lane sum path is an adder of 24 to 28 levels with 2 ps
of wire in it.

Make-up of the worst paths
==========================

The columns give the range of cell levels over the worst 20 paths of each
class, their mean cell and wire delay, and the share of their cells by
threshold voltage.

.. list-table::
   :header-rows: 1

   * - Path class
     - Levels
     - Cell delay (ps)
     - Wire delay (ps)
     - LVT / RVT / SLVT cells
   * - tap rotators
     - 13 to 17
     - 773
     - 6.8
     - 27% / 55% / 18%
   * - lane multiply and derotation
     - 11 to 20
     - 770
     - 6.0
     - 30% / 49% / 21%
   * - loop update
     - 12 to 22
     - 745
     - 5.4
     - 38% / 45% / 17%
   * - sequencer and queue
     - 10 to 21
     - 747
     - 9.4
     - 28% / 55% / 17%
   * - lane sum
     - 19 to 28
     - 712
     - 2.2
     - 22% / 54% / 24%
   * - tap accumulators
     - 17 to 21
     - 723
     - 8.5
     - 43% / 37% / 20%
   * - result stream, context RAM, ingress
     - 9 to 14
     - 643 to 717
     - 24 to 40
     - 6% / 89% / 5%

The worst path of the block, for example, runs from the cosine register of
tap 3 through its Booth partial products and carry-save tree into
``imag_sum_q``:

::

   -101.2  16 levels  791.5 ps cell  5.6 ps wire  L 3  R 9  SL 4
   u_correlator.g_tap[3].u_tap.u_trig.sine[9]$_DFF_P_/QN
     -> u_correlator.g_tap[3].u_tap.imag_sum_q[13]$_DFF_P_/D

Cause
=====

Every failing class is arithmetic or control logic of 10 to 28 levels, and
wire is under 10 ps of it except at the ingress, result and context RAM
registers, which lie far from their logic and still miss by less than 64 ps.
Half of the cells on these paths are RVT. Release 1.2 moved 10,026 logic cells
from LVT and SLVT to RVT after routing, wherever a path kept 40 ps at 941 ps,
and RVT is about twice as slow as LVT at SS. At 833 ps those paths have 108 ps
less, so the swap itself accounts for most of the miss. The 1.2 netlist was
also synthesized for 941 ps.

So the first fix is physical, with no change to the RTL: synthesis at 833 ps,
repair that may use LVT and SLVT on the paths that need them, and the leakage
swap kept to cells whose paths still have 40 ps at 833 ps. Pipelining inside
the units stays in reserve for the classes that this leaves short. The timing
section of the specification gives the plan, and the release 1.3 record its
outcome.

Hold at FF
==========

The same script with ``PATH_CLASSES_CHECK=hold`` times hold at FF. In 1.2 the
worst hold slack is +4.2 ps in both modes, at a scan input
(``g_bank[2].u_bank.data_in[65]`` to the scan input of
``g_bank[0].u_bank.data_in[65]``), a path with no cell between the two flops
and about 44 ps of clock skew between them. About 5,600 endpoints lie below
20 ps, most of them at the 15 ps to which the flow repairs hold.
