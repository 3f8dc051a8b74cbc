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
``a5f277f``, empty build folder, ``THREADS=8``) wrote the same final DEF,
netlist and GDS, byte for byte. The release run's own files were not kept
when its machine was replaced, so the comparison with the release run is by
its recorded figures, on the clone's layout (``signoff run
signoff/srs_tracker.toml --only size,placement,routing,slack``):

.. code-block:: text

   6_final.def  sha256 de691f26231710d620e8e43d295411ed01ed26405c5dc4246c88c85ba7e2679f
   6_final.v    sha256 304413a79d06c2fd0ed7ee71aba2b672cacc4573ca27751508ec9da409d854a9

@REBUILD_FIGURES@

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
   cells copied         79     (6 DFFHQNx1 among them)
   cells removed        1      (rebuffer3244, an inverter left driving nothing)
   patch points         6
     net3232 -> net u_ahb.u_core._0577_: 12 cells, 35 endpoints
     ...
   cone inputs taken from old nets  85

Each new flop joins the clock leaf net of the nearest flop of the same
module and clock root (for counter 0, ``clknet_leaf_256_clk``, the leaf of
``byte_full[0][0]``). Scan inputs stay on their old nets, so the chains shift
as in 1.0. The six new flops are plain flops on no chain.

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
     cells added         79
     cells removed        1
     cells moved          0
     nets routed        169
     router DRC           0
   Post-route ECO: The ECO found nothing to change.
     func   slow   setup 15.05   hold 24.14
     func   fast   setup 250.04  hold 9.37

Sign-off's frozen check, against the 1.0 final DEF, gives cells added 79,
removed 1, resized 0, moved 0 and nets rerouted 174. It passes ports, pins,
pin order, outline, clock tree and placement, with the six flops and the
removed inverter listed under ``except``. The picture marks the added cells
in magenta (``scripts/layout_picture.py --start``). Most lie south-west of
the context RAM, by the counters, and a few north-east of it.

.. image:: eco-layout.png

eqcheck proved the routed ECO netlist equal to the patched RTL
(``make eco-routed-equiv``: EQUIVALENT, exit 0, with scan_en held at 0).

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
     - patch points, then cone copies
     - 79 / 1
     - +15.05 ps
     - +15.05 ps (nothing to change)

The first two paths ran from the top byte through an old ripple of OR2 gates
(``u_ahb.u_core._2532_`` to ``_2539_``) and twelve copied cells into
``count_byte[1][1][6]``. In the synthesized patch the compare shares that
ripple too, so the rule on depth could not help. The plain cone copies
rebuilt every count bit's D logic from the new netlist, 35 bits per counter.
The patch points leave the 1.0 D logic in place and change only the event
that enters it, so the 1.0 worst path (``15.05`` ps at SS in the flow's own
timer, the same as 1.0's) is untouched.

Sign-off
--------

@SIGNOFF_FIGURES@

Not checked
-----------

* The six flops of the top flags are on no scan chain, so a test pattern
  cannot set or read them.
* The patch points rest on signatures, and only the equivalence proof and
  sign-off's equiv and rtl checks show that the patched netlist is right.
* No simulation compared the ports of the 1.0 and 1.1 netlists below the top
  of the counters.
