=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each finding below comes with
the case that fails, worked through the plan. A second review of the plan
added cases R1 to R6, each checked the same way. The fixes are in
:doc:`spec` and :doc:`interface`. The last column names the testbench run
(``+test=NAME``, see :doc:`verification`) or the flow run that covers the
finding.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's ``fakeram_256x128`` model ORs each write into the old word.
       A second symbol captured into the same rows reads as the OR of both,
       and in four-state simulation every zero bit of the first reads X.
     - breaks
     - Own overwrite models of both SRAMs, named in the sign-off
       configuration.
     - ``rows``: two different symbols into the same rows, both bit-exact.
   * - 2
     - A 4-RB SRS at comb 2, 4 or 8 is 24, 12 or 6 REs, and comb 8 up to 20 RBs
       gives 30 or fewer. Rejecting every length under 36 drops legal
       aggressors.
     - breaks
     - Low-PAPR tables for 6, 12, 18 and 24, the length-30 formula, Zadoff-Chu
       from 36. A pass issues only with a record credit, and lasts at least
       two cycles.
     - ``lengths``: every length from 6 to 36 at each comb, bit-exact, and
       back-to-back short passes.
   * - 3
     - ``rst_n`` falls between edges with ``s_axis_re_tvalid`` high; a
       registered ready completes a beat into logic that is being reset. The
       same for ``cmd_ready`` and ``m_axis_res_tvalid``, and for an AHB-Lite
       access in the first cycle after ``hresetn``.
     - breaks
     - Ready and valid outputs are forced low by the synchronized reset
       (see R4 for why the assertion is synchronized). Core registers behind
       the AHB-Lite slave answer ERROR while the core is in reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``: reset between edges
       with valid high, an access in the first cycle after each reset.
   * - 4
     - Matching a symbol by its index alone captures symbol 12 of this slot
       for a command meant for the next slot; a command arriving mid-symbol
       captures half a stale symbol.
     - breaks
     - Commands name slot and symbol, ``tuser`` carries the slot's low bits,
       capture starts only at a symbol's first beat, and a late command gets
       an error record and a count.
     - ``errors``: early command for the next slot, late command mid-symbol.
   * - 5
     - An AHB-Lite write to a context between an update's read and its
       write-back is overwritten; eight 32-bit reads can tear across an
       update.
     - breaks
     - Context reads and writes are operations in the update pipeline under
       the in-flight rule, with a 256-bit snapshot and a 256-bit staging
       register.
     - ``context``: reads and writes idle and against an update in flight.
   * - 6
     - A registered ``m_axis_res_tready`` arrives one cycle late, so a record
       beat is sent twice or lost.
     - breaks
     - ``m_axis_res_tready`` drives the load enable of the output register
       directly.
     - ``backpressure``: random ``tready`` with single-cycle pulses.
   * - 7
     - Stepping the quadratic Zadoff-Chu phase in 16-bit turns drifts by up to
       half a turn over a comb-2 pass of 272 RBs and loses up to 6.5 dB.
     - risks
     - Exact residues modulo ``2N`` in each lane, one multiplication by a
       reciprocal per RE; the cyclic shift is carried exactly.
     - The model's phase-gain check over all 60 (u, v) at 1,632 REs;
       ``workload`` and ``lengths`` bit-exact.
   * - 8
     - A coherent full-scale comb-2 pass of 1,632 REs reaches 2^28.2 and
       wraps a 28-bit accumulator.
     - risks
     - The rotated sum is rounded by 2 more bits (peak 2^26.2).
     - ``fullscale``, bit-exact, and the model's range check.
   * - 9
     - Banks turned 90 degrees have their M4 pin stubs on an edge where no
       horizontal M4 wire can leave.
     - risks
     - Every bank upright (R0 or MY), two columns of two at each of the west
       and east edges, compared at placement with four columns at the west.
     - The layout check (macro orientation); the placement comparison run.
   * - 10
     - A 15-cycle update had no spare stage for the conjugate product,
       CORDIC, gain multiply and Doppler add.
     - risks
     - Tap powers, the early-late quotient and the prompt angle are formed
       before the read; read to write-back is 17 cycles.
     - ``workload`` prints ``FIGURE update_latency_max`` from the hardware's
       own measurement.
   * - 11
     - The result outputs fail at 350 ps of insertion if the 470 ps budget
       counts from the clock port.
     - not adopted as stated
     - Port budgets count from the mean clock arrival at the registers, as
       sign-off times them. Port registers are ungated and stay within
       sign-off's window around that mean.
     - Sign-off's timing and clocks checks; the insertion and skew report.
   * - 12
     - The 1.4:1 ratio applied to the core moves with the margin, and sizing
       from ``DFFHQNx1`` instead of ``SDFHx1`` moves 46% to about 47.5%.
     - minor
     - The die is exactly 1.4:1; die and core come from the synthesized area
       with scan flops.
     - The layout check (aspect ratio and utilization).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two passes on one context in consecutive symbols: the second pass took
       its delay while the first was still in the lanes, so both corrected
       the same error and the loop gain doubled.
     - breaks
     - A context is in flight from its pass's issue, when the delay is taken
       from a 64-entry copy, until its write-back; a pass for a context in
       flight waits. The copy leaves the RAM's slots free.
     - ``lengths``: two commands for one context in one symbol, bit-exact
       against the model, which updates them in order.
   * - R2
     - A late command for slot 5, symbol 10, arriving at slot 5, symbol 11, is
       the same 3-bit slot value as symbol 10 eight slots later. Without a
       horizon it waits eight slots and captures the wrong symbol.
     - breaks
     - Symbols are compared in a modulo-112 window: less than four slots
       ahead is future, anything else is late.
     - ``errors``: a command for the current symbol number eight slots on and
       commands four or more slots ahead.
   * - R3
     - ``hresetn`` released 10 ps before an ``hclk`` edge releases some AHB-Lite
       registers and not others, and the bus hangs.
     - breaks
     - ``hresetn`` is asserted and released synchronously to ``hclk`` by the
       system, stated at the port, and timed with the 1.1 ns AHB-Lite input
       delay, without an exception.
     - Sign-off's timing check on ``hresetn``; ``reset_fabric``.
   * - R4
     - An asynchronously asserted reset drops ``m_axis_res_tvalid`` between
       edges, inside the neighbour's setup window, and reaches the data
       inputs of synchronously reset registers, including a context write in
       progress.
     - breaks
     - The assertion of ``rst_n`` is synchronized too. Ready and valid are
       forced low by the clocked reset and timed normally. The two cycles of
       synchronizer are part of the minimum reset length.
     - ``reset_core``; sign-off's crossings check on ``rst_n``.
   * - R5
     - A rejected or removed occasion makes the next prompt two intervals
       after the stored one; the phase discriminator reads 0.3 turn of error
       and the Doppler is reported wrong.
     - breaks
     - Each context has a mark, set by an error record that names it; the
       command has an irregular flag. A marked or irregular update stores its
       prompt but holds the Doppler.
     - ``errors`` (a good update after an error record holds its Doppler);
       ``loop`` (an irregular occasion).
   * - R6
     - ``rst_n`` in mid-symbol: the rest of the symbol looks like a new one
       and is captured from word 0.
     - breaks
     - After ``rst_n`` each antenna drops beats until its first ``tlast``, and
       the first symbol seen counts as started, so its commands are late.
     - ``reset_core``: reset in mid-symbol with the symbol's command held
       valid through the reset.

Review of the power plan
========================

Version 1.2 changes the microarchitecture for power (see :doc:`spec`, "Clock,
power and test"), so its plan was reviewed in the same way, by a reviewer with
only the requirements, the specification and the plan. Cases P1 to P12 below
were worked through the plan, and the plan was fixed before the RTL changed,
except P11, which was taken into the RTL after the first four changes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A table word's hold multiplexer is dropped, so with ``scan_en`` at 1
       and no table write the word loads the write data, where 1.1 holds.
       A proof against 1.1 that leaves ``scan_en`` free fails at all 3,600
       table flops.
     - breaks
     - The proof against 1.1 holds ``scan_en`` and ``scan_mode`` at 0, and
       the scan shift simulation covers shift.
     - ``make power-equiv``; ``make scan-shift``.
   * - P2
     - Slot 5 holds a record when ``rst_n`` falls. If 1.1 reset the slot, the
       gated slot would keep the record and differ from 1.1.
     - risks
     - The plan states which gated registers have a reset. The table words,
       queue entries and FIFO slots have none in 1.1. The delay copies do, so
       the core reset opens their gates.
     - ``make power-equiv``; the delay copy rule of the power gate check;
       ``reset_core``, ``reset_both``; the four-state run.
   * - P3
     - An ``ICGx1`` into an SRAM clock pin (about 30 fF) takes 168 ps at SS
       with a 348 ps transition, against 43 ps for a leaf buffer, so the
       macros' clocks lag the registers and their inputs need more hold.
     - risks
     - The SRAM clock gates take the place of the pin buffers of 1.1 and are
       swapped for a cell as fast as a leaf (``ICGx8DC``) in the clock tree
       step. The first layout, with ``ICGx1``, showed the pins 120 ps late
       at SS.
     - ``make clock-report`` (SRAM pin arrivals); sign-off clocks and slack.
   * - P4
     - 169 gated branches more in the tree, with no 1.1 figures in the plan
       to judge the skew and port window margin against.
     - risks
     - The plan gives the 1.1 insertion, skew and port register figures and
       the margin left.
     - ``make clock-report``; sign-off clocks.
   * - P5
     - The SRAM Liberty charges per clock edge, not per access, and the
       limits add 35.0 mW for the macros on top. 20.6 of the expected
       saving is in a stand-in model's clock term, and on a per-access
       reading the flop changes alone give 9.1 to 11.9 mW of 93.9 mW.
     - risks
     - The plan says where the SRAM saving lies and gives the saving
       without it. The delay copies (P11) were added, so the flop side
       alone is expected to give 11.0 to 14.3 mW, 12% to 15%.
     - The 1.2 power breakdown by kind in runs/, against 1.1.
   * - P6
     - Without activity on the new gated nets the analysis would carry full
       clock activity through the gates.
     - minor
     - Sign-off's power check simulates the final netlist and needs the
       activity of 95% of the pins, clock pins included.
     - Sign-off power; the SRAM clock edges in the 1.2 breakdown.
   * - P7
     - A queue enable made of the write pointer decode alone would load the
       free entry in every cycle.
     - minor
     - Every enable is the write and the decode together, as the closing
       rules state.
     - The power gate check; ``make power-equiv``.
   * - P8
     - In shift every gate is open, and chains stitched by location cross
       into and out of the gated groups, with up to 44 ps between branches
       at FF against about 26 ps of hold margin on a scan link.
     - minor
     - The flow repairs hold in both modes at FF.
     - Sign-off slack, shift at FF; ``make scan-shift`` on the routed netlist.
   * - P9
     - With the SRAM clock gated, a macro's read data holds instead of going
       unknown after an idle edge, so a bank output register that loads a
       cycle late would no longer fail the bench.
     - minor
     - The bank output register's gate rule (an edge only in the second
       cycle after a read request) is already asserted.
     - The clock gate check (bank output rule).
   * - P10
     - A table write in the cycle that a pass setup reads the same row has no
       stated outcome.
     - minor
     - :doc:`interface` states it (the old word in that cycle, the new one
       after). Gating does not change it.
     - ``make papr-collision-check``
       (``tests/papr/papr_collision_tb.sv``): writes swept over a setup of
       the same row, the old word in the write's cycle and the new one after.
   * - P11
     - The delay copies change only at write-backs and reset, so a gate
       keeps their 1.1 values and saves about 1.7 mW, which the plan had set
       aside for the wrong reason.
     - minor
     - One gate for each of the 64 copies, opened by the core reset or a
       write-back of its context.
     - The power gate check; ``make power-equiv``.
   * - P12
     - The clock plan still listed gates only at the bank outputs, lanes,
       taps and update, with SRAM pins on the register tree.
     - minor
     - The clock plan names every gated group and the SRAM gates.
     - Not a run.

The reviewer also worked the closing rules through back-to-back reads, a
write then a read, a push and a pop of one entry in one cycle and a slot
being read out, the enable paths at 941 ps and the four-state start-up, and
found them sound. Not checked in that review: the RTL, the scripts and the
testbench.


Speed grade of version 1.3
==========================

The 1.2 GHz grade changes no register, pipeline stage, cycle or value (see
:doc:`spec`, section "Speed grades"). Its timing plan is synthesis at the new
period, repairs that may use LVT and SLVT, and a new order of the scan
chains within each chain. It changes no architecture, so it was not given a
review of its own. The cases that such a review would work through are held
as follows. The 20-cycle write-back bound, the single-cycle tap accumulation
and a read and write-back of one context in back-to-back cycles keep their
RTL, their bench runs and the proof of the 1.3 netlist against 1.2's. The
clock gate enables at 833 ps and hold at FF with more SLVT cells are judged
by sign-off's slack and clocks checks in both modes. Scan shift is the own
scan shift run through every chain of the final netlist.


Spare cells of version 1.4
==========================

The spare plan (see :doc:`spec`, section "Spare cells") was read with a fresh
context against the requirements, the specification, the 1.1 ECO record,
the closing notes on spares and metal-only changes and the frozen check. The
reader worked four metal-only changes through it on the 1.3 layout and on the
first placement of 1.4: a changed status bit, a new 4-bit register field
with its read path, an inverted enable in the lanes, and a timing fix on the
result path after a change. The slacks below are the flow timer's at 833 ps
on 1.3, not sign-off's. The plan was then changed as the table gives, before
the release layout was run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case
     - Fix
   * - The lattice's top row stood above the core (nine rows of 25.92 um in
       216.54 um), and its points fell in no keep-out.
     - Five full groups were made north of the core and legalized into the
       north pin channel, up to 8.9 um from their points.
     - A group's box must lie inside the core less the edge keep-out.
   * - The reach was a straight line from a tile's centre, driven by the
       spare alone, with no gate delay.
     - One spare level at the edge of reach costs 55 to 85 ps, not 40 ps:
       routed distance is up to a pitch, the tapped driver is mostly RVT at
       1.2 ps/um, and the gate adds 10 to 24 ps.
     - The pitch is derived from routed distance, both drivers and the
       gate's delay (83 ps for one level, 31 um of reach).
   * - The plan did not say which paths can take a spare level at 833 ps.
     - An inverted enable on a lane's data path with 6 ps of slack fails at
       833 ps even from a light group. The lane's clock gate enable
       (125 ps) takes it.
     - The specification states the limit. The post-route stage keeps cells
       in LVT where their path has under 70 ps, not 40, so more paths keep
       room for one level.
   * - A loadable register bit needs a multiplexer and a reset term, and the
       flop has only QN. Near the fabric registers two full groups held
       four flops in all.
     - A 4-bit field took every flop within 22 um, and left none for a
       status fix near the ``hclk`` leaves. Its read bit had under 5 ps left.
     - Register groups (four flops, four multiplexer cells, NAND2, NOR2,
       inverters) stand at the corners where the fabric registers are.
   * - The channel's width was kept free on every side of every SRAM.
     - No group stood north of the context RAM or by the result stream's
       output drivers, 58 to 85 um from the nearest buffer spare.
     - The channel is kept on an SRAM's pin side only, and 2.16 um on its
       other sides.
   * - No spare could speed a path up, since a metal-only change cannot
       resize or swap a threshold voltage.
     - A result path made slower by a change could not be mended in metal.
     - Each full group holds an SLVT ``BUFx6f`` and ``INVx3``. The ECO
       procedure in the integration notes states what it may not do.
   * - A spare flop was to join the nearest clock leaf.
     - 1,659 of 2,104 leaf nets are behind clock gates, so the nearest leaf
       often has the wrong gate, and FF hold (7.9 ps) is the real bound.
     - A used flop joins the leaf of the registers that it extends, and
       splices into a chain beside flops of the same leaf.
   * - The scan checks knew no spares, and would fail a used spare flop.
     - ``make scan-shift`` would report 116 scan flops on no chain.
     - Both checks take a spare flop with a tied clock as unused and off the
       chains, and a clocked one as a register on exactly one chain.
   * - The sizing check used a 40 um radius against a 20 um reach.
     - Within 20 um, the status registers' groups held 32 of the 42
       inverters and 28 of the 37 NOR2 that the 1.1 cell list needs.
     - The check uses the reach of the pitch derivation, 31 um of routed
       distance, and register groups add cells by the fabric registers.
   * - Only tie-low cells were planned.
     - A NAND3 used as a NAND2, or an OAI21 used as a NOR2, needs a 1.
     - Each group holds a tie-high spare.

The reader also found the group counts, the 1.1 cell mapping (152 spares),
the ties, the ``dont_touch`` rule, the name prefix and the flop power
estimate to hold, and the changed status bit (one inverter about 20 um away
on an ``hclk`` path) to fit. Not checked in that review: the timing of an
actual change, and the layout after the fixes.

Metal-only change of version 1.5
================================

The ECO plan for ``LAST_ERROR`` (the run record of 1.5, section "Plan") was
read with a fresh context against the interface document, the RTL patch, the
gate-level change on the 1.4 netlist and the layout stage, after the trial
ECO run on the 1.4 database. The reader worked through a load in the cycle of
a clearing write, a core reset and a fabric reset alone in mid-traffic, scan
shift through the spliced chains, hold at FF on the new flops and an access
in the first cycle after each reset. The equivalence of the change with the
patched synthesis had already been proved, so the reading looked for what
that proof leaves out. Each fault below was fixed before the release layout.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case
     - Fix
     - Covered by
   * - The interface document said that a counter, unlike ``LAST_ERROR``,
       drops an error issued in the cycle of its clearing write.
     - ``count_late`` and ``count_field`` are registered one cycle after the
       issue, so both keep a record issued in the clear cycle T and both lose
       one issued at T - 1.
     - The register table says that the counters count in the cycle after
       the issue, and the row of "Where requests meet" says that both agree.
     - the test's sweep of the issue over the clearing write
   * - The read select drove the eight read terms in eight groups from one
       NAND2x1.
     - The flow's final report gave 322.6 to 322.9 ps of slew at every read
       OAI21's A1, against the 320 ps limit.
     - A BUFx6f spare of group g021 drives the select; the report then gives
       no slew violation.
     - the ECO stage's final report, sign-off's electrical check
   * - The plan gave the farthest connection of each spare before the
       others were placed, and no reason for legs longer than a buffer's
       52 um.
     - Each read leg runs 104 to 157 um on one buffer, and the clear leg
       128 um.
     - ``eco/spare_patch.py`` measures after the whole assignment. The legs
       keep one buffer each, since their paths have over 200 ps of slack at
       833 ps; the record gives their delay.
     - the spare assignment report, sign-off's slack check
   * - The plan said that every new D path runs through two gates, that
       each chain takes two flops and that a leaf slows by about 2 ps.
     - Bits 2, 4 and 6 take their data through one OAI22; chains 3 and 5
       each take four flops (3,549 long against 3,544 to 3,545); two flops
       add about 6 fF, some 4 ps.
     - The plan's text is corrected.
     - hold at FF in sign-off, the scan shift check
   * - The layout stage lifted ``dont_touch`` from the tie nets that it
       freed.
     - The 58 freed tie nets lost ``dont_touch``, which the specification
       keeps on every tie net.
     - The stage restores each net's flag after it takes the pin off.
     - a count of ``dont_touch`` tie nets in the ECO database
   * - The comments of the change named nets that it does not use and left
       out one that it does.
     - ``_0431_`` and ``_0432_`` were described, ``_0474_`` (``word[2] &
       word[3]``) was not, and the ``word[9:8]`` term of ``word_low_n`` was
       not mentioned.
     - The comments are corrected.
     - none needed; the decode is proved equal
   * - The interface document said that an access that starts while the core
       is in reset gets ERROR.
     - ``STATUS`` follows ``rst_n`` through a synchronizer on ``hclk``, so an
       access in the two or three ``hclk`` cycles after ``rst_n`` falls is
       handed to the core and waits for the end of the reset, and one as
       late after ``rst_n`` rises still gets ERROR. This is the behaviour of
       every core register since 1.0, found by reading the RTL.
     - The row of "Where requests meet" states it.
     - the test's access in the first cycle after the core reset

The reader traced the load, change and keep forms of every bit, the reset
term through each form, the nets taken from 1.4, the scan splices (same
ungated leaf on both sides, scan enable of the chain, parity kept, no chain
end moved) and hold at FF on the new flops (at least 25.4 ps on D and
15.8 ps on SI on the trial layout), and found them to hold. Not checked in
that review: a simulation of the netlist, scan shift in simulation, and M1
in the GDS, which ``make mask-compare`` covers.

Metal-only change of version 1.6
================================

The change that ends an access abandoned by ``hresetn`` (the run record of
1.6) was read with a fresh context against the specification's reset table,
the interface document's "Where requests meet", the RTL patch, the change on
the 1.5 netlist and the fabric reset test. The reader worked ``hresetn`` at
its minimum length through every ``hclk`` cycle of an access and every core
state, a request that rises just before the reset, ``rst_n`` alone and with
``hresetn``, ``hresetn`` during an ERROR response and back-to-back fabric
resets, at both grades' periods. A bench of the AHB-Lite registers alone, with
a synchronizer model that takes or misses a change near a clock edge at
random, swept 23 phases between the clocks in 1,952 trials per run and found
no acknowledge that answered another request. The latest acknowledge of an
abandoned access fell 4.2 ns (833 ps) and 4.7 ns (941 ps) after the first
edge of the reset, at least 5.3 ns before the fabric side first looks for
it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case
     - Fix
     - Covered by
   * - The header of ``core_regs`` said that an abandoned access ends
       without its write.
     - In the fabric reset test 20 of 32 writes abandoned by ``hresetn``
       still took effect, since the core had made them before it saw the
       request fall.
     - The header says that a write not yet made is dropped.
     - the specification's reset text, which states both outcomes
   * - The fabric reset test ran at one phase between the clocks, and at
       833 ps only.
     - At 833 ps the clocks are nearly commensurate, so the phase hardly
       moves within a run, and the phase and synchronizer-latency corners
       were not reached.
     - The test takes the ``hclk`` offset as a plusarg and runs at both
       periods. The reader's bench joins the project as the register
       handshake bench, at both periods with three seeds each.
     - ``make fabric-reset-rtl``, ``make handshake-reset-rtl``

The reader also found the minimum ``hresetn`` length of four cycles to hold
with 5.3 ns to spare at 941 ps, and two cycles to be the least that would
still hold. Not checked in that review: the timing of the new paths, a
simulation with cell delays, and a master that starts a transfer while
``hresetn`` is still low.
