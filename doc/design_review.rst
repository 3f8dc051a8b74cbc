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
