=====================================
Release 1.1 ECO: saturating counters
=====================================

Release 1.1 changes one thing: the six status counters hold at 0xFFFFFFFF
instead of wrapping. We made it as a functional ECO on the routed 1.0
database, so that integration keeps the 1.0 pins, outline and clock tree.
``rtl/``, ``constraints/`` and ``flow/`` are as tagged at ``v1.0``, and make
rebuilds the 1.0 database from them before the ECO starts.

The 1.0 database
----------------

``make final`` in this checkout and in a fresh clone of ``v1.0`` (commit
``a5f277f``, empty build folder, ``THREADS=8``) wrote the same final DEF and
netlist, byte for byte, and so did the fresh clone of the record run below.
The release run's own files were not kept when its machine was replaced, so
the comparison with the release run is by its recorded figures. Sign-off's
size and placement checks on the clone's layout (``signoff run
signoff/srs_tracker.toml --only size,placement``) gave exactly the figures
of ``runs/signoff.csv``: 105,846 synthesized cells, cell area 19,370.8 um2,
core 66,019.6 um2 and die 68,290.8 um2. A run of the slack and routing
checks as well was stopped to leave memory to the ECO's whole run.

.. code-block:: text

   6_final.def  sha256 de691f26231710d620e8e43d295411ed01ed26405c5dc4246c88c85ba7e2679f
   6_final.v    sha256 304413a79d06c2fd0ed7ee71aba2b672cacc4573ca27751508ec9da409d854a9

The change
----------

The counter steps in four byte segments, each with a registered flag that
says the byte is all ones. The patch (``eco/rtl.patch``) stops the carry into
the counter when all four flags are set. In 1.0 nothing read the top
segment's flag, so synthesis had left it out and the routed database had no
flop for it. We first wrote the patch to compare the top byte instead, which
needs no new flop, but that compare comes out as an eight-stage ripple in
synthesis and cost up to 1 ns of setup slack at SS (below). With the flag, the six flops are the
only registers that the ECO adds. The constraints patch
(``eco/constraints.patch``, ``runs/constraints-read.rst``) makes the copy of
the constraints read without a warning. It leaves the same delays.

How the patch is found
----------------------

``eco/cone_copy.py`` simulates the routed 1.0 netlist and the synthesized
patch on 4,096 common random patterns, a quarter of them uniform and the
rest leaning to ones or zeros so that wide AND terms such as a full counter
take both values. Register states, inputs and macro outputs are shared by
name. Of 26,391 endpoints (D pins, clock gate enables, macro inputs and
outputs) 210 changed: the 192 count bits and the 18 segment flags that 1.0
already had.

The script then looks for patch points. For each old net in the fan-in of a
changed endpoint it simulates the net's fan-out with the net at 0 and at 1,
which gives the value that the net must take in each pattern so that every
endpoint it reaches matches the new netlist. It searches the new netlist for
a net with that function, alone or gating the old one. For each counter it
found the old event net, which the new netlist's gated event (event and not
full) replaces. The new event's cone is copied from the new netlist, cut at
every new net whose signature an old net shares and which is at most one
gate deeper, and the top flag's flop comes with it.

.. code-block:: text

   endpoints compared   26391
   endpoints changed    210
   cells copied         80     (6 of them SDFHx1 for the top flags)
   cells removed        2      (rebuffer3238 and rebuffer3244, left driving nothing)
   patch points         6
     net3232 -> net u_ahb.u_core._0577_: 12 cells, 35 endpoints
     ...
     net3230 -> net u_ahb.u_core._0852_: 15 cells, 35 endpoints
   cone inputs taken from old nets  85
   scan chain lengths   3545 3544 3544 3545 3545 3545 3544 85

Each new flop joins the clock leaf net of the flop whose name shares the
longest start with its own and whose clock has the same root (for counter 0,
``clknet_leaf_256_clk``, the leaf of ``byte_full[0][0]``). The new flops are
scan flops. Each joins the shortest chain on ``clk``, after the chain's flop
whose name is most like its own, so that the chains stay within one flop of
each other. Four sit beside the other counter flags. Two went to chain 0,
which holds no core register flop, between tap flops. No patch point may
move a load that stands on a scan path (a buffer or inverter that leads to a
scan input), and scan inputs that hang on a patch point itself stay there.

Layout
------

``eco/functional_eco.tcl`` reads the 1.0 ``6_final.odb``, removes the fill,
applies the change list, places each new cell at the mean of the cells it
connects to, and legalizes with every 1.0 cell locked. It then routes the
changed nets incrementally and fills again. The 1.0 post-route ECO stage
(``flow/eco/eco.tcl``, unchanged) then extracts, reports both modes at SS and
FF, and repairs what is left, and the stock finish writes the final files
and GDS.

.. code-block:: text

   Functional ECO on 1_0_final.odb, written as 5_3_fillcell.odb
     cells added         80
     cells removed        2
     cells moved          0
     nets routed        179
     router DRC           0
   Post-route ECO on 5_3_fillcell.odb
     cells added 2, resized 2, nets routed 9, router DRC 0
     func   slow   setup 15.05 -> 15.05     hold 24.20 -> 24.19
     func   fast   setup 250.43 -> 250.65   hold 9.35 -> 9.59

The repair stage buffered and resized on the scan enable tree, which the
six new scan flops load, with ``scan_en`` free of case analysis as in 1.0.
Sign-off's frozen check, against the 1.0 final DEF, gives cells added 82,
removed 2, resized 1, moved 1 and nets rerouted 195. It passes ports, pins,
pin order, outline, clock tree and placement, with the six flops, the two
removed buffers and the resized scan enable buffer ``rebuffer1371`` (BUFx3 to
BUFx6f, moved one site by the legalizer) listed under ``except``. The picture marks the added cells
in magenta (``scripts/layout_picture.py --start``). Most lie south-west of
the context RAM, by the counters, and a few north-east of it.

.. image:: eco-layout.png

The equivalence checker proved the routed ECO netlist equal to the synthesized patch with
registers paired one to one (``make eco-routed-equiv``: EQUIVALENT, exit 0,
scan_en held at 0). It gave NOT-EQUIVALENT on a copy with one copied AND gate
turned into an OR, and no answer (exit 2, a fail) on the 1.0 routed netlist.
A proof from reset against the patched RTL also passed, but it passes the 1.0
netlist too, because the counters part only after 2^32 events, so it says
nothing about the change. The chains trace and shift
(``make scan-shift``), and the layout check passes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Patch
     - Method
     - Cells added / removed
     - Setup at SS before repair
     - After the 1.0 repair stage
   * - top byte compared
     - cone copies, any old net of the same function
     - 594 / 582
     - -544.9 ps
     - -176.1 ps (setup repair stopped)
   * - top byte compared
     - cone copies, old nets at most one gate deeper
     - 620 / 651
     - -1041.0 ps
     - not run further
   * - four flags
     - cone copies, old nets at most one gate deeper
     - 508 / 515
     - -181.5 ps
     - +10.4 ps
   * - four flags
     - patch points, new flops plain
     - 79 / 1
     - +15.05 ps
     - +15.05 ps (nothing to change)
   * - four flags
     - patch points, new flops stitched into the chains
     - 80 / 2 (82 / 2 after repair)
     - +15.05 ps
     - +15.05 ps

The first two paths ran from the top byte through an old ripple of OR2 gates
(``u_ahb.u_core._2532_`` to ``_2539_``) and twelve copied cells into
``count_byte[1][1][6]``. In the synthesized patch the compare shares that
ripple too, so the rule on depth could not help. The plain cone copies
rebuilt every count bit's D logic from the new netlist, 35 bits per counter.
The patch points leave the 1.0 D logic in place and change only the event
that enters it, so the 1.0 worst path (``15.05`` ps at SS in the flow's own
timer, the same as 1.0's) is untouched.

First whole run
---------------

The first whole sign-off run on the ECO layout (patch points, plain new
flops) failed in three places, none of them timing:

* ``power`` and ``ir`` could not read the layout: ``the parasitics do not fit
  the layout (instance u_ahb.u_core.byte_full\[2\]\[3\]$_SDFFE_PP0P_:CLK not
  found)``. The layout database holds the names of the flops that synthesis
  named with brackets escaped (``byte_full\[2\]\[0\]``), and the change list
  had created the new flops with plain brackets. The script now escapes them.
* The layout check found chain 3 cut (``2333 scan flops are on no chain``):
  the patch point of one counter moved the input of a hold buffer that also
  carried chain 3 to the next flop's scan input. Patch points now keep off
  scan paths.
* The same check failed the six unswapped plain flops, which is why they are
  now scan flops on the chains.

Sign-off
--------

``make signoff`` in a fresh clone of commit ``aac6a5f`` with an empty build
folder (``THREADS=8``, six sign-off jobs, ``--record``) rebuilt the 1.0
database, the ECO and the views, signed off the ECO layout with
``signoff/srs_tracker_eco.toml`` and ran every own check, in 74 minutes:

.. code-block:: text

   SIGNOFF PASS srs_tracker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        9 of 9 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``runs/signoff.csv``)
     - 1.1 ECO
   * - setup slack, SS
     - +23.9 ps
     - +23.9 ps
   * - hold slack, FF
     - +8.9 ps
     - +8.6 ps
   * - clock skew (sign-off)
     - 31.1 ps
     - 31.0 ps
   * - cell area
     - 19,370.8 um2
     - 19,379.6 um2
   * - wire length
     - 1,004,720 um
     - 1,008,785 um
   * - power at TT
     - 114.44 mW
     - 114.47 mW
   * - IR drop, VDD
     - 1.51%
     - 1.51%
   * - DRC
     - 0 violations, 68,014 stock markers
     - 0 violations, 68,085 stock markers
   * - mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20 (another draw)

The worst setup path is 1.0's and the ECO leaves it alone. The worst hold
path is still an RE input into its port register (``s_axis_re_tdata[21]`` to
``u_ingress.port_data[21]``), not a path of the ECO. Input delays count from
the register nearest the mean clock arrival, and the six new flops moved the
mean by 0.1 ps and the reference register with it, so the input paths gained
or lost a few tenths of a ps. The ECO gave away margin elsewhere only on the
outputs that pass the core reset's gate. The copied logic clears with the
core reset and loads the reset synchronizer's output net, so the clock to
output of ``s_axis_re_tready`` grew from 592.8 to 643.1 ps and that of
``cmd_ready`` from 549.8 to 597.9 ps at SS (``make liberty-check``). Both stay
within their budgets, and sign-off's timing passes. A cone copy that took a
buffered branch of the reset tree instead of its root would have avoided
that, but the change list takes the shallowest twin of each net.

The own checks after it passed: the clock report (SS skew 42.5 ps, insertion
232.9 to 275.4 ps), the SLVT share (4.45%), the layout check, the scan shift
through all eight chains, the four-state run, the LEF check and route trial
(387 of 387 nets, no marker), the Liberty check (within 4.4 ps), the paired
equivalence, the counter case on the patched RTL and both netlists, the clock
gate checks and the constraints read check. The release run is recorded in
``runs/release-1v1.rst``.

Not checked
-----------

* Two of the six new scan flops sit on chain 0 between tap flops, far from
  the counters, so their scan wires are long. Shift at 100 MHz has over
  5.5 ns of setup slack, and hold was repaired with the rest.
* The patch points rest on signatures, and only the equivalence proof and
  sign-off's equiv and rtl checks show that the patched netlist is right.
* No simulation compared the ports of the 1.0 and 1.1 netlists below the top
  of the counters.
