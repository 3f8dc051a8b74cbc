===========================
srs_tracker release notes
===========================

Releases
========

Each release is named by its commits, because tags do not reach every copy
of the repository. ``git checkout COMMIT`` followed by ``make signoff``
rebuilds a release and signs it off. The release run's commit is the one on
which the release run was made.

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Release run's commit
   * - 1.6
     - ``c83ce15``
     - ``1dbd0c8``
   * - 1.5
     - ``98e17d7``
     - ``fe12cd0``
   * - 1.4
     - ``679c84a``
     - ``e81b2e8``
   * - 1.3
     - ``2daa592``
     - ``12159f4``
   * - 1.2
     - ``6d9c5e9``
     - ``e54cd89``
   * - 1.1
     - ``53b9940``
     - ``a324711``
   * - 1.0
     - ``a5f277f``
     - ``684cad3``

Version 1.6
===========

Version 1.6 mends the first register access after a fabric reset. When
``hresetn`` came while the core held a ``CONTEXT_DATA`` write on a busy
context operation, 1.5 and earlier made the old write once the operation
ended and answered the next access with its acknowledge, so that access's
write was lost or its read returned 0. In 1.6 the core drops a write that it
has not made when it sees the request fall, and the first access after the
reset makes its own handshake. It is a metal-only change of the 1.5 layout:
four spare cells and 11 rewired pins, with the masks of M2 to M6 and V1 to V5
changed, so a chip that holds 1.5 takes 1.6 with new masks of those ten
layers. Ports, pins, pin order, outline, supplies and clocks are those of
1.5. The release run passed every check of both grades but the same two
items as 1.5, listed with 'tool:' reasons, so its verdict at release is
SIGNOFF FAIL, and the own check of the ready outputs misses by 4.4 ps
through a move of the constraints' reference register; see the README.

What changed
------------

* The core registers count the write flag only while the synchronized
  request is up. A write abandoned by ``hresetn`` is made only if the core
  made it before it saw the request fall, and the acknowledge of the
  abandoned access has fallen within six ``clk`` cycles of the reset's
  first edge.
* The specification's reset table and text and the interface document's
  "Where requests meet" state that outcome. Sixteen other sentences of the
  specification, interface, model notes and integration notes were corrected
  to match the design, among them the issue interval of short passes, the
  delay of a restart pass, ``s_axis_re_tready`` during a busy-buffer wait,
  antennas offset at a symbol boundary, and the bits that a register does not
  hold (they read 0).
* Two tests join the patched copy: the fabric reset test at the ports, which
  fails on 1.5, and a bench of the register handshake over the clock phases.
  Both run in CI.

What did not change
-------------------

Main's RTL, constraints and flow are those of 1.4, and the changes of 1.5 and
1.6 are patches in ``eco/`` that make applies to copies. No port, pin,
outline, clock tree, scan chain, limit or cycle count changed.

Version 1.5
===========

Version 1.5 adds the ``LAST_ERROR`` register (0x03C): the code, aggressor and
antenna of the last error record, read-only, cleared by a write. It is a
metal-only change of the 1.4 layout. Every cell keeps its master and place,
and only the masks of M2 to M7 and V1 to V6 change, so a chip that holds 1.4
takes 1.5 with new masks of those layers alone. Ports, pins, pin order,
outline, supplies and clocks are those of 1.4. Both speed grades are judged
on the one layout. The release run passed every check of both but two items
that sign-off cannot serve here, listed with 'tool:' reasons (the M1 item of
the frozen check and the goal on the new test's FIGURE line), so its verdict
at release is SIGNOFF FAIL; see the README.

What changed
------------

* ``LAST_ERROR`` at 0x03C, loaded as an error record issues and cleared by a
  write, with the outcomes where a load meets a clearing write or a read in
  the interface document. The fabric side hands 0x03C to the core, where 1.4
  answered it with 0 on ``hclk``.
* The logic is built from 59 spare cells of 1.4 near the core registers and
  the pass sequencer, and 13 pins of 1.4 cells are rewired. The run record of
  1.5 gives the spares, the nets and the masks.
* The chains on ``clk`` take the eight new flops and are 3,544 to 3,547 flops
  long; four of them change their parity.
* The interface document now says that ``COUNT_LATE`` and ``COUNT_FIELD``
  count in the cycle after the error record issues, and how an access meets
  the first cycles of a core reset; both were so in 1.4.

What did not change
-------------------

Main's RTL, constraints and flow are those of 1.4: the change is a patch in
``eco/`` that make applies to a copy, and make rebuilds the 1.4 database
before the ECO. No limit, pin, outline, cycle count, clock gate,
synchronizer or SRAM changed.

Version 1.4
===========

Version 1.4 carries spare cells for metal-only changes. It is a new
implementation from the RTL and constraints of 1.3, with 1,776 spare gates
and flops and 92 spare tie-high cells in 92 groups, each spare on a tie cell
of its own. Both speed grades are signed off on one layout, and the ports,
pins, pin order and outline are those of 1.3, so a chip that holds 1.3 takes
1.4 without a change. The release run was made on commit ``e81b2e8``.

What changed
------------

* The flow makes the spare groups after global placement
  (``flow/spares.tcl``): full groups on a 25.92 um lattice, light groups of the
  common kinds between them in the lanes, tap rotators, loop update and
  sequencer, and register groups by the fabric registers. The specification's
  section on spare cells gives the kinds, the pitch and the rules, and the
  integration notes the procedure of a metal-only change.
* The post-route stage moves a logic cell to RVT only where its worst path
  keeps 70 ps of setup slack at SS, not 40 ps, so that more paths keep room
  for one spare level. It moved 6,542 cells, against 15,224 in 1.3.
* The hand-off views add ``srs_tracker_spares.tsv``, the list of spares with
  kind, location, orientation and tie.
* The layout and scan checks hold unused spare flops off the chains, and a
  proof of the final netlist against the synthesized netlist of 1.3 pairs
  every register but the spare flops.

What did not change
-------------------

The RTL, the constraints, both grades' limits, every cycle count, the pins and
the outline. Release 1.3 stays buildable from its commit, and make rebuilds
it for the frozen checks of 1.4.

Version 1.3
===========

Version 1.3 is a faster speed grade of the same macro. It is closed at
1.2 GHz (833 ps) at SS, and the same layout is signed off at 1.0625 GHz
(941 ps) against the limits of 1.2, so one macro serves both grades. The RTL,
the ports, pins, pin order and outline are those of 1.2, and
a chip that holds 1.2 takes 1.3 without a change. It is a new implementation
from the RTL. The release run was made on commit ``12159f4``.

What changed
------------

* The functional constraints take 833 ps, and 941 ps when
  ``CORE_PERIOD_PS=941`` is set. Each core port keeps its share of the
  period: 337, 372 and 417 ps at 833 ps for RE ingress, commands and results.
* Synthesis and every repair of the layout aim at 833 ps. The repairs use LVT
  and SLVT on the paths that need them, and the RVT swap after routing keeps
  its 40 ps margin at the new period. Release 1.2 timed at 833 ps missed by
  101.2 ps in its arithmetic paths, whose cells were half RVT (see the
  record of 1.2 timed at 833 ps in runs/). No RTL changed.
* Once the clock tree stands, each scan chain is walked again one clock leaf
  at a time, with its flops, ports, length and parity kept. Chain neighbours
  on different leaves had needed a hold buffer for the skew between them,
  and the hold buffers fall from 22,765 in 1.2 to 7,510.
* The workload's symbol takes 8,768 cycles with the bench's core clock at
  833 ps, one more than at 941 ps, in the same RTL. The transfers between
  ``hclk`` and ``clk`` take a number of core cycles that follows the ratio of
  the two periods (see :doc:`verification`).
* The pins are placed from a list written from the final DEF of 1.2, and the
  frozen checks of both grades compare with that DEF, which make rebuilds
  from the 1.2 release commit.
* New own checks: the low-PAPR table write against a pass setup of the same
  row (design review case P10), the scan-mode change near a release of
  ``rst_n``, the proof of the reset select ties, the proof against the 1.2
  netlist, the endpoints by path class, and the hold buffer report.

Figures
-------

.. list-table:: 1.2 against 1.3
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 at 1.2 GHz
     - 1.3 at 1.0625 GHz
   * - power at TT over the workload (sign-off)
     - 78.89 mW
     - 85.36 mW
     - 79.76 mW
   * - setup slack at SS, hold slack at FF (sign-off)
     - +15.6 ps, +4.4 ps
     - +11.1 ps, +7.9 ps
     - +119.1 ps, +7.9 ps
   * - SS leakage of the routed layout (``make leakage-report``)
     - 2.256 mW
     - 2.430 mW
     - 2.430 mW
   * - SLVT share of routed cells
     - 2.80%
     - 5.99%
     - 5.99%
   * - hold buffers, their area and power (``scripts/hold_report.py``)
     - 22,765, 1,878 um2, 0.642 mW
     - 7,510, 619 um2, 0.334 mW
     -
   * - clock skew at SS, insertion (``make clock-report``)
     - 63.0 ps, 304.2 ps
     - 51.5 ps, 300.6 ps
     - 51.5 ps, 300.6 ps
   * - synthesized cells, utilization
     - 90,529, 44.02%
     - 91,733, 44.27%
     - 91,733, 44.27%
   * - static IR drop
     - 1.03%
     - 1.10%
     - 0.98%

How it was signed off
---------------------

The release run was made in a fresh clone of commit ``12159f4`` with an
empty build folder, at ``THREADS=8`` and six sign-off jobs. ``make
release-1v2`` and ``make final views`` ran side by side, then ``make signoff``
with ``SIGNOFF_ARGS=--release``. It built 1.3 from the RTL and 1.2 from its
own commit, and the sign-off command ended in SIGNOFF PASS for both grades
with nothing open, the lock compared, the frozen pins and outline held
against 1.2, and the figures equal to the record. Every own check that
``make signoff`` runs after it passed. It took 141 minutes
(``runs/release-1v3.rst``).

What is known and listed
------------------------

* The worst setup paths at 833 ps are the tap rotators' and lanes'
  multipliers, at +2.3 ps and +6.2 ps on the flow's extraction. The RVT swap
  after routing spends the slack beyond its floor of 15 ps on leakage, so
  these classes end near the floor by design.
* SS leakage is 7.7% above 1.2's, from 5.99% SLVT cells and the faster
  logic. It is reported against 1.2 and bound by no limit.
* 2,815 hold buffers still serve SRAM inputs, which need 50 ps of hold. An
  SRAM clock that arrives earlier than its input registers would take some
  of them away. That was not tried.
* Mutants, SRAM estimates and the other items of 1.2 stand as listed there.

Version 1.2
===========

Version 1.2 lowers the block's power at the sustained workload by clock
gating, with the function, cycle counts, ports, pins, pin order and outline of
1.1. A chip that holds 1.1 takes 1.2 without a change. It is a new
implementation from the RTL, not an ECO. The release run was made on commit
``e54cd89``.

What changed
------------

* The nine SRAM macros' clock pins each get a clock gate, enabled by the chip
  enable register at the macro's pins, so a macro sees a clock edge only when
  it reads or writes. The macros' Liberty charges their clock pins at every
  edge, 25.8 mW in 1.1, while the banks are enabled in 22% of the workload's
  cycles and the context RAM in 0.3%.
* Each low-PAPR table word (120), command queue entry (32), result FIFO slot
  (8) and delay copy (64) gets a clock gate that opens only when the register
  loads, and the hold multiplexers of those registers are gone. These 8,272
  flops took 11.0 mW in 1.1 and none of them changes in the workload.
* The ready and valid outputs take the synchronized core reset from a copy of
  the synchronizer's output select of their own, which gives back the clock
  to output that 1.1 had lost.
* The gated register arrays are packed vectors, because with one clock per
  element an unpacked array reads as a memory with many write clocks.
* In the layout, each SRAM's gate takes the place of the buffer that hung its
  clock pin on the register tree, the buffers below clock gates are LVT, and
  the post-route stage moves logic cells with 40 ps of setup slack to RVT to
  recover leakage. The pins are placed where 1.1 has them.
* The 1.1 ECO stages left the tree. ``rtl/`` holds the 1.1 counters, and
  release 1.1 builds from its own commit (see the README).

Figures
-------

.. list-table:: 1.1 against 1.2
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - power at TT over the workload (sign-off)
     - 114.47 mW
     - 78.89 mW
   * - SS leakage of the routed layout (``make leakage-report``)
     - 2.398 mW
     - 2.256 mW
   * - setup slack at SS, hold slack at FF (sign-off)
     - +23.9 ps, +8.6 ps
     - +15.6 ps, +4.4 ps
   * - clock skew at SS, insertion (``make clock-report``)
     - 42.5 ps, 275.4 ps
     - 63.0 ps, 304.2 ps
   * - synthesized cells, utilization
     - 105,846, 45.98%
     - 90,529, 44.02%
   * - static IR drop
     - 1.51%
     - 1.03%

How it was signed off
---------------------

The release run was ``make signoff`` with ``SIGNOFF_ARGS=--release`` in a
fresh clone of commit ``e54cd89`` with an empty build folder, at
``THREADS=8`` and six sign-off jobs. It built 1.2 from the RTL and 1.1 from
its own commit, and the sign-off command ended in SIGNOFF PASS with nothing
open, the lock compared, the frozen pins and outline held against 1.1, and
the figures equal to the record of the whole run with ``--record`` on
``8629e06``. Every own check that ``make signoff`` runs after it passed. It
took 89 minutes (``runs/release-1v2.rst``). A first release run, on
``769a3b8``, had failed the frozen check only, because ``make signoff`` did
not rebuild 1.1 ahead of the sign-off run in a clean checkout. Commit
``e54cd89`` mends the Makefile.

What is known and listed
------------------------

* Hold at FF is +4.4 ps, against +8.6 ps in 1.1.
* The SRAM saving of 20.7 mW lies in the clock term of the macros' stand-in
  Liberty. The flop, clock tree and gate changes save 14.9 mW on their own.
* Mutants. The mutant check catches 26 of 30 and 16 of 20 in control
  logic. Survivor 28, new in 1.2, ties the scan bypass input of the ready
  outputs' reset copy, which the bench never reaches. The scan-mode reset
  test (``make scan-reset-check``) catches it. The other seven survivors are
  those of 1.1 under new numbers, traced in :doc:`verification` and not
  proved.
* SRAM timing, power and IR drop remain estimates, as in 1.1.


Version 1.1
===========

Version 1.1 changes the six status counters (``COUNT_LATE``,
``COUNT_FIELD``, ``COUNT_SYMBOL``, ``COUNT_STALL``, ``COUNT_PASSES`` and
``COUNT_DROPPED``) so that each holds at 0xFFFFFFFF instead of wrapping, and
a write still clears it. Firmware reads them seconds apart, and
``COUNT_STALL``, which counts core cycles, wrapped after about 4 s. Nothing
else changes at the ports or in the register map. The release run was made
on commit ``a324711``.

How it was made
---------------

The change is an ECO on the signed-off 1.0 layout, so that the pins, pin
order, outline and clock tree stay as integration has them.

* ``rtl/``, ``constraints/`` and ``flow/`` are as tagged at ``v1.0``, and
  ``make signoff`` rebuilds the 1.0 database from them first. The rebuilt
  final DEF is the same file in this checkout and in a fresh clone of
  ``v1.0``.
* The RTL change is ``eco/rtl.patch``. It stops each counter's carry when the
  four segment flags are all set. The constraints patch
  ``eco/constraints.patch`` makes the scan controls' delays read without a
  warning when a session reads the file twice, with the same delays. Make
  applies both to a copy in the build folder and synthesizes the copy.
* ``eco/cone_copy.py`` compares the routed 1.0 netlist with the synthesized
  copy by simulation and finds one patch point for each counter: its event
  net, which the new netlist's gated event replaces. ``eco/functional_eco.tcl``
  applies the changes to the routed 1.0 database with every 1.0 cell locked
  and routes the changed nets. The 1.0 post-route ECO stage then repairs what
  is left, and the stock finish writes the GDS.
* The ECO has its own sign-off configuration
  (``signoff/srs_tracker_eco.toml``) with the same locked limits, a
  ``[frozen]`` table that starts from the 1.0 final DEF, and its size goals.

.. list-table:: ECO figures (sign-off's frozen check and the layout reports)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 82: 80 from the change list, six of them scan flops of the counters'
       top segment flags, and 2 from the repair
   * - cells removed
     - 2 (buffers that drove nothing after the patch)
   * - cells resized, moved
     - 1, 1 (a scan enable tree buffer, moved one site)
   * - nets rerouted
     - 195
   * - setup slack at SS, sign-off
     - +23.9 ps (1.0: +23.9 ps)
   * - hold slack at FF, sign-off
     - +8.6 ps (1.0: +8.9 ps)

``runs/eco-1v1.rst`` records the ECO run and the attempts before it.

Other changes
-------------

* LEF abstract. The obstructions are cut back from every pin shape by the
  layer's spacing and state that spacing, so a chip-level router reaches each
  pin from outside the outline. ``make lef-check`` fails on an obstruction
  over or within spacing of a pin (it failed on the 1.0 abstract), and
  ``make lef-route`` routes a trial top to every signal pin: 387 of 387 nets,
  no router marker (``runs/lef-abstract.rst``).
* CI runs its steps side by side (``runs/ci-time.rst``).
* Five mutant survivors of 1.0 (18, 23, 27, 92 and 96) fail a project check of
  the clock gates' closing rules, which the specification now states
  (``make clock-gate-check``). Sign-off's own mutant figure does not count
  them, because its bench may not look inside the design.
* The counter case (``make counter-saturation``) preloads each counter below
  the top and drives its event at the ports, on the RTL and on the
  synthesized and routed netlists. It fails on the 1.0 RTL.

How it was signed off
---------------------

The release run was ``make signoff`` with ``SIGNOFF_ARGS=--release`` in a
fresh clone of commit ``a324711`` with an empty build folder, at
``THREADS=8`` and six sign-off jobs, beside the locked limits. It rebuilt the
1.0 database from the frozen sources, made the ECO and the views, and signed
off the ECO layout with ``signoff/srs_tracker_eco.toml``, with nothing open
and its figures compared with the record of the whole run on ``aac6a5f``
(``runs/signoff.csv``). Every own check that ``make signoff`` runs after it
passed (``runs/release-1v1.rst``). The commits after ``a324711`` change only
documents and run records.

The ECO gave away hold margin of 0.3 ps at FF, on an RE input whose budget
counts from the mean clock arrival, and 50 ps of clock to output on the
reset-gated ready outputs at SS, where the copied logic loads the core reset
net. Both stay within their limits (:doc:`integration`).

What is known and listed
------------------------

* The six new flops are scan flops on chains 0, 3, 4 and 5, which are now
  3,545 flops long (the others 3,544). Two of them sit between tap flops on
  chain 0, far from the counters.
* Sign-off's bench cannot bring a counter near the top, so its mutants in the
  hold logic can only be caught by the counter case, which runs outside
  sign-off.
* Mutants. The 1.1 draw leaves eight survivors: the six of 1.0 and two in the
  new hold logic, which the counter case catches (:doc:`verification`).
* The items listed for 1.0 below still hold, except the LEF obstructions over
  the pins, and power is 114.5 mW.

Version 1.0
===========

Version 1.0 is the first release of ``srs_tracker``, the cross-link SRS
timing and Doppler tracker, as a flat ASAP7 hard macro of 309.204 x
220.860 um with nine SRAM macros, closed at 1.0625 GHz at SS (0.63 V,
100 C). The release run was made on commit ``684cad3``. The commits after it
change only documents and run records.

Contents
--------

* The specification, the interface and the design review (:doc:`spec`,
  :doc:`interface`, :doc:`design_review`).
* The RTL at three lanes, frozen at commit ``dfaf0bb``, with the simulation
  models of the SRAM macros and of the kit cells that it instantiates.
* The bit-exact reference model, its vector generator and its checks
  (:doc:`model`), and the self-checking testbench with its twelve runs and
  the cases they play (:doc:`verification`).
* The constraints of the ``func`` and ``shift`` modes, the layout
  configuration with its hook scripts for floorplan, power grid, scan, clock
  tree, routing and the post-route ECO stage, and the scripts of the own
  checks.
* The sign-off configuration with its locked limits, and the record of the
  sign-off figures (``runs/signoff.csv``).
* The integration notes (:doc:`integration`): views, pins, supplies, clock
  latencies per corner, port timing, power, resets, scan and the processing
  latency.

Results and views are not committed. ``make signoff`` builds them from a
clean checkout (synthesis, layout to GDS, the ECO stage, the hand-off views
in ``build/views``), runs the sign-off command and then the own checks. The
README and ``tools/README.rst`` list what the build needs.

How it was signed off
---------------------

The release run was ``make signoff`` with ``SIGNOFF_ARGS=--release`` in a
fresh clone of commit ``684cad3`` with an empty build folder, at
``THREADS=8`` and six sign-off jobs. It built synthesis, layout, the ECO
stage and the views, and the sign-off command ended in SIGNOFF PASS with
nothing open and the lock compared. Its figures matched the record of the
whole run with ``--record`` on ``97c8202`` (``runs/signoff.csv``), and every
own check that ``make signoff`` runs after it passed. It took 123 minutes
(``runs/release-signoff.rst``). Setup slack is +23.9 ps at SS and hold slack
+8.9 ps at FF, with extracted parasitics and the specification's derates.

What is known and listed
------------------------

Nothing stands in ``signoff/pending``. These points are known, and each is
written where the notes say:

* Mutants. The mutant check catches 27 of the 30 drawn mutants (85% needed)
  and 17 of the 20 in control logic (70% needed). Of the six survivors, five
  (18, 23, 27, 92 and 96) change no port by the reading of the RTL that
  :doc:`verification` gives for each, and 91 delays a pass by one cycle in a
  way that the documents leave open. None of these readings was proved.
* Timing views. Each Liberty view agrees with flat timing of the routed
  layout within 4.4 ps at SS, 3.8 ps at TT and 2.8 ps at FF
  (``make liberty-check``). The largest differences are at ports whose first
  cell stands far from the pin. :doc:`integration` asks for 5 ps of hold
  margin on those ports at the chip level.
* LEF abstract. The obstructions on M5, M6 and M7 lie over the pin shapes of
  those layers. Whether a chip-level router reaches such a pin has not been
  tried.
* SRAM views. The SRAM macros have typical Liberty views only, derated by
  10% either way, and their power is the requirements' figure. Every path
  through an SRAM at SS and FF, the power and the IR drop are estimates.
* Power: 114.4 mW at TT over the sustained workload, from RTL activity
  without glitches.
* Size. The design has 105,601 logic cells against the first estimate of
  about 50,000. The planned size was corrected at trial synthesis, and the
  specification gives why.
* Verification. :doc:`verification` lists what the bench does not check
  (counter wrap, ``CONTEXT_DATA`` after ``rst_n`` alone, the scan ports,
  which the scan shift simulation of the routed netlist checks instead, and
  the sweeps' granularity).
* Scan. The chains invert at each flop, as ASAP7's scan flop has only an
  inverted output. No test patterns were generated.
