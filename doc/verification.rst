============
Verification
============

The top-level testbench ``srs_tracker_tb`` drives ``srs_tracker`` at its ports
and checks everything that comes back against the reference model. The model
writes test vectors into ``tests/cases/``, one folder per case, and the bench
plays them: register writes, RE beats, occasion commands, the expected result
beats and, for some cases, the expected context words. The bench was written
from :doc:`spec` and :doc:`interface`, not from the RTL.

Testbench
=========

The bench has four parts besides its top, each in a file of its own under
``tb/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``stream_source``
     - Offers ingress beats and commands in file order. A command is offered
       once the number of beats given in ``commands.txt`` has been accepted,
       and no beat follows until the command is taken. It can leave random
       gaps on either port.
   * - ``result_monitor``
     - Drives ``m_axis_res_tready`` (always high, random, or held after the
       first beat of a record) and compares every result beat, in order,
       with the expected ones.
   * - ``ahb_master``
     - AHB-Lite master with single transfers, INCR4 bursts, IDLE transfers
       and a second slave that can hold ``ahb_hready`` low.
   * - ``context_model``
     - The loop update for passes over all-zero REs, with the valid and mark
       flags of every context. The bench uses it to predict the records of
       its own traffic.

With every RE zero the taps are zero, so the discriminators and samples vanish
and only the context terms of the update are left (delay plus integrator,
Doppler against the stored angle, smoothing toward zero, the count). That is
enough to check the bench's own passes bit-exactly without the full model.

``clk`` takes its period from ``+period_ns`` (0.941 ns in sign-off) and
``hclk`` runs at 2.5 ns with no fixed phase to it. The bench drives the AHB-Lite
bus and ``hresetn`` 0.2 ns after an ``hclk`` edge, as a register would. This
is needed in Verilator, where a write made by a task at a clock edge is seen
by edge-triggered blocks at that same edge. ``rst_n`` is always asserted and
released 0.3 of a period after a ``clk`` edge, away from both edges.

Rules checked in every run
--------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is checked
   * - Ready and valid outputs low while the core is in reset and in the
       first cycle after it
     - The bench models the two-flop reset synchronizer. From the second edge
       after ``rst_n`` falls until one cycle after the second edge after it
       rises, ``s_axis_re_tready``, ``cmd_ready`` and ``m_axis_res_tvalid``
       must be 0 at every edge. A beat or command taken at the first two edges
       is allowed.
   * - Result valid held with stable data until taken
     - ``m_axis_res_tvalid``, ``tdata`` and ``tlast`` may not change while a
       beat waits, except across a core reset.
   * - Records of two beats
     - ``tlast`` is 0 on the first beat and 1 on the second of every record.
   * - Every result beat
     - Compared in order with ``results.txt`` or the bench's prediction. A
       beat with nothing left to expect fails, and each case waits 600 cycles
       after its last record for any extra one.
   * - AHB-Lite responses
     - ERROR takes exactly two cycles (``hresp`` with ``hreadyout`` low, then
       both high), an IDLE transfer gets a zero-wait OKAY, and ``hreadyout``
       is high with OKAY while ``hresetn`` is low.
   * - Known outputs
     - Control outputs, ``m_axis_res_tdata`` while valid and ``ahb_hrdata`` at
       the end of an OKAY read may not be X or Z. Only a four-state simulator
       can fail this, see `Four-state run`_.
   * - Watchdog
     - A run fails after 20,000 cycles without a transfer on any port, and
       after 600,000 cycles in all.

After each case the bench also checks the counters. ``COUNT_LATE``,
``COUNT_FIELD`` and ``COUNT_PASSES`` must equal the number of records of each
kind, ``COUNT_SYMBOL`` the number of distinct symbols named by bad-symbol
records, and ``COUNT_DROPPED`` the accepted beats less 1,638 for each captured
symbol (only in cases without a bad symbol, where the count is exact).
``COUNT_STALL`` must not exceed the cycles in which ``s_axis_re_tready`` was
low, and must be above 0 where a capture had to wait. ``UPDATE_LATENCY`` must
lie from 1 to 20.

Runs
====

Sign-off runs the bench once for each line below. The section is the one of
:doc:`spec` or :doc:`interface` whose rules the run checks. The runs that take
a seed draw all their random choices from it, so a run repeats exactly.

.. list-table::
   :header-rows: 1
   :widths: 20 50 18 12

   * - Plusargs
     - What the run does
     - Section
     - Review findings
   * - ``+test=workload``
     - Plays the ``workload`` case with ingress at full rate and results
       always ready, and prints the figures below. Fails if a figure breaks
       its limit.
     - Pipeline
     - 7, 10
   * - ``+test=lengths``
     - Every short length at each comb, long lengths, back-to-back short
       passes and two commands for one context in one symbol, bit-exact.
     - Derotation phase
     - 2, 7, R1
   * - ``+test=errors``
     - Late, far-ahead and bad-field commands, an early command for the next
       slot, short, long and interrupted symbols, a stalled capture and a
       marked context.
     - Capture and the command queue
     - 4, R2, R5
   * - ``+test=fullscale``
     - A coherent full-scale comb-2 pass and saturating lane products. Then
       ``rst_n`` and the ``small`` case, whose taps are small enough that
       every tap bit reaches the records. Its first pass on context 0 has no
       restart and must start from delay 0, although the fullscale case left
       that context's delay copy at 15.
     - Lane product, Lane sum and taps
     - 8
   * - ``+test=rows``
     - Two different symbols captured into the same rows, both bit-exact.
     - Memories
     - 1
   * - ``+test=loop``
     - Two aggressors over ten symbols with drift, Doppler, an irregular
       occasion and a restart.
     - After the context read
     - R5
   * - ``+test=backpressure +seed=1``
     - The ``lengths`` case again with random gaps on ingress (25%) and
       commands (40%) and a random ``m_axis_res_tready`` in stretches: high,
       low, coin flips and single-cycle pulses.
     - Ports
     - 6
   * - ``+test=registers``
     - Reset values, every RW register with four patterns, read-only and
       unmapped addresses, byte and halfword accesses, an INCR4 burst, the
       whole ``PAPR_TABLE`` with a pattern and its complement, a write whose
       address phase waits behind another slave's wait states, an IDLE
       transfer, then the counters from the bench's own traffic (one of each
       error, four passes with a stall) and a write that clears each counter.
       Last, an access in flight across ``rst_n``, ERROR for core registers
       while the core is in reset, and reset values after it.
     - Registers (``UPDATE_LATENCY`` must read 17)
     - 10
   * - ``+test=context``
     - The ``context`` case with its ``contexts.txt``, then ``rst_n`` (every
       valid flag cleared), an idle write and read, and eight operations
       against a pass on the same context, issued from 30 cycles before the
       symbol's last beat to 250 cycles after it. A read must return the word
       before or after the update, whole. A write must either feed the pass
       or follow its write-back, and the record and the final word must agree
       with the same order. A second context command while busy must be
       dropped.
     - Context pipeline, Where requests meet
     - 5
   * - ``+test=reset_core``
     - Bench traffic until a pass is running, a symbol is arriving and a
       record is half sent, with the command queue full of commands for the
       arriving symbol, then ``rst_n`` alone for exactly 8 cycles. In the first
       cycle after the reset the held command, a beat of its symbol and a
       register write are offered. The command must be rejected as late, and
       a write answered ERROR must have been dropped. The ``rows`` case is
       then played in full.
     - Resets
     - 3, R4, R6
   * - ``+test=reset_fabric``
     - The ``rows`` case, during which ``hresetn`` is pulsed for exactly 4
       cycles twelve times, each a cycle later in one core-register access.
       The access in the first cycle after each pulse must be answered OKAY
       and read back. The case must pass undisturbed and the core
       configuration must survive.
     - Resets
     - 3, R3
   * - ``+test=reset_both +seed=3``
     - Random traffic (commands with random fields, random REs, random
       register accesses and context operations, random ``tready``) for 1,500
       to 6,000 cycles, then both resets at their minimum lengths, reset values,
       and the ``errors`` case in full.
     - Resets
     - 3

The ``context`` case reads back every context it touched and one it never
touched. Other cases may add a ``contexts.txt``, which is then checked too.

Workload figures
================

The ``workload`` run prints four figures, which sign-off takes as
``bench_symbol_cycles``, ``bench_pass_cycles``, ``bench_lanes`` and
``bench_update_latency_max``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
     - RTL at three lanes
   * - ``symbol_cycles``
     - Cycles from the last ingress beat of a symbol to the second beat of its
       last record, largest over the symbols
     - 9,000
     - 8,767
   * - ``pass_cycles``
     - Cycles between the records of consecutive comb-2 passes over 272 RBs of
       one symbol, largest over the pairs
     - ``pass_cycles * lanes`` at most 1,637
     - 544
   * - ``lanes``
     - Bits 7:0 of ``ID``
     - 3 to 6
     - 3
   * - ``update_latency_max``
     - ``UPDATE_LATENCY`` after the run
     - 20
     - 17

The last column comes from the ``workload`` run in Verilator 5.046 on the RTL
with ``LANES`` set to 3. All twelve runs took about 2 s together in that build.

Four-state run
==============

Verilator has two states, so unknown outputs cannot show in sign-off's runs.
``tools/xcheck.sh`` runs the bench in a four-state simulator with
``+test=xcheck``. That run plays bench traffic for about 2,800 cycles (a late
and a bad-field command, a captured symbol, two passes and register reads)
and fails when a control output is X or Z at any edge after reset. It uses
long passes only, because the low-PAPR table holds X until firmware writes
it. The script exits 1 when the run fails or cannot run. With the reset of the
result FIFO's write counter removed from a copy of the RTL it failed, because
``m_axis_res_tvalid`` was unknown after reset.

Review findings
===============

Each finding of :doc:`design_review` that the bench can see has a run that
fails without its fix. Findings 1, 3 (result valid not forced low by the
synchronized reset) and 6 were tried on modified copies of the RTL and memory
models, and the runs named failed. The others rest on the bit-exact
comparison or on the case described.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run that fails without the fix
   * - 1, SRAM model ORs writes
     - ``rows``. With an OR-write model of ``fakeram_256x128`` the second
       symbol's records mismatch, and ``workload`` fails too.
   * - 2, lengths under 36
     - ``lengths``: each short pass must give a measurement record
   * - 3, reset at the ports
     - ``reset_core`` (with ``m_axis_res_tvalid`` not forced low it fails at
       the third edge), ``reset_fabric``, ``reset_both``
   * - 4, symbol matched by index
     - ``errors``: late and next-slot commands, bit-exact records and counters
   * - 5, context access against updates
     - ``context``: outcome must be one of the two orders, whole
   * - 6, registered result ``tready``
     - ``backpressure``. With a registered ``tready`` a beat is lost and the
       record loses its pairing. ``workload`` passes, since its ``tready``
       never falls.
   * - 7, Zadoff-Chu phase
     - ``workload`` and ``lengths``, bit-exact at 1,632 REs
   * - 8, accumulator range
     - ``fullscale``, bit-exact
   * - 9, bank orientation
     - None. This is a layout property, checked on the floorplan.
   * - 10, update latency
     - ``workload`` (limit 20) and ``registers`` (exactly 17)
   * - R1, two passes on one context
     - ``lengths`` and ``loop``, bit-exact
   * - R2, horizon of eight slots
     - ``errors``
   * - R3, ``hresetn`` timing
     - ``reset_fabric`` for function. The timing is sign-off's.
   * - R4, synchronized assertion of ``rst_n``
     - ``reset_core``: nothing may be taken from the third edge on
   * - R5, marked and irregular updates
     - ``errors``, ``loop``
   * - R6, ``rst_n`` in mid-symbol
     - ``reset_core``: the held command for the symbol in flight must get a
       late record

Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The table lists the survivors of the draw on the current RTL.
The mutant check was run again with the ``small`` case in the ``fullscale``
run, and it left the same ten survivors (25 of 30 caught, 83.3% where 85% is
needed). For most of them we found no port-level behaviour that they change,
for the reason given. That reasoning was not proved, and the sign-off proof
did not decide them.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Answer
   * - 0
     - Booth negate term inverted in tap 3's product of the real lane sum
       and the sine (``booth_multiplier``), for digit 1 only
     - Still a survivor. The fault moves the product by 4 (out of the 8,192
       that the 13-bit rounding drops) whenever bits 3 to 1 of the sine
       select a negative digit, so it changes a rounded term in about one
       cycle in 2,000, and normally not in a whole pass. The ``small`` case
       was written for a fault in every Booth digit. In the model, a fault
       that negates every digit wrongly changes 1 to 20 of its 22 records
       for each of the 16 products of the four taps. With digit 1 alone the
       model changes 1 or 2 records for five of the 16 products, and none for
       tap 3's product of the real sum and the sine, which agrees with the
       mutant check. A case whose REs are
       chosen so that tap 3's imaginary sum lands within 4 of a rounding
       step in most cycles of a pass would be needed.
   * - 105 (control)
     - Reset of one delay copy lost (``pass_sequencer``, context 47)
     - Still a survivor. The ``small`` case checks the cleared copy of
       context 0 only. Context 47 (aggressor 23, antenna 1) would need a
       pass before ``rst_n`` and a pass without restart after it.
   * - 18
     - Bit 2 of tap 3's ``busy`` stuck at 1 (``tap_rotator``)
     - None. ``busy`` never reaches 0, so the tap's clock gate stays open.
       The registers behind it then shift zero flags and sum idle inputs, but
       the accumulator restarts on the first flag of a pass and the tap
       register loads only on the last, so the taps are unchanged.
   * - 92 (control)
     - ``busy != 0`` stuck at 1 in tap 0's gate enable (``tap_rotator``)
     - None, for the reason given for mutant 18.
   * - 27
     - Test enable of the loop update's ``clk_every`` gate stuck at 1
     - None. The gate stays open. The registers on ``clk_every`` (square
       inputs, tap powers, divider, CORDIC and gain stages) form a pipeline
       with no state kept between operations, and the gate is already open
       while any operation is in flight.
   * - 23
     - ``write_select`` stuck at 0 in bank 7's ``read_done``
     - None found. Bank 7's output register also loads in the cycle after
       each write, with the macro's output of a write cycle. We expect the pass
       to take each word in the cycle after it lands, so that such a load
       replaces a word that nothing reads again. We did not trace the read
       timing to confirm it.
   * - 30
     - ``capture_start & entry_valid[i]`` stuck at 1 in ``entry_bound``
       (``command_queue``)
     - None found. One entry is bound whenever its status is good and its
       symbol equals ``capture_symbol``, without a capture start. For an
       invalid entry the bit is cleared when the entry is written, and every
       use of ``entry_bound`` is gated by ``entry_valid``. For a valid good
       entry we expect ``capture_symbol`` to match only from its own capture
       start on, but we did not trace ``capture_symbol`` between captures.
   * - 91 (control)
     - ``request_write`` stuck at 0 in ``table_read`` (``core_regs``)
     - None found. A write to ``PAPR_TABLE`` also borrows the row
       multiplexer for one cycle and loads ``table_read_data``, which only a
       read returns. The pass setup waits that cycle, so this is a timing
       change of one cycle while the table is written.
   * - 96 (control)
     - ``issue`` stuck at 1 for lane 2's ``ramp`` (``srs_lane``)
     - None found. The ramp then also steps on cycles when the lane's gated
       clock runs without an issue. We did not trace when that gate opens
       without an issue, so this one rests on the sign-off result alone.
   * - 102 (control)
     - ``top != '0`` stuck at 0 in one copy of the ``fits`` loop
       (``tap_normalize``)
     - None added. The copy is one pair of a tap component and a shift, so
       the fault shows only when that component alone decides the shift at
       that value.

Choices where the documents are silent
======================================

The bench expects what a user of the block would. These points are not
stated in :doc:`interface` and could be read another way.

* Bits of an RW register beyond its field read 0, and so do bits 31:24 of
  the last word of each low-PAPR row.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``hresetn`` is low,
  and an IDLE transfer gets a zero-wait OKAY, as AMBA AHB-Lite requires.
* After ``rst_n``, a command for the symbol in flight that is taken in the
  same cycle as the first beat, or later, is late. One taken before any beat
  would count as in the future and wait for a symbol that has started, so
  the bench fails if the command is taken first.
* ``UPDATE_LATENCY`` reads exactly 17 after a pass, the latency that
  :doc:`spec` gives.
* A context that is not valid, on a command without restart, starts from
  delay 0, because ``rst_n`` clears the delay copies.

Not checked
===========

* Counter wrap at 2^32 and the 16-bit wrap of the update count take too long
  to reach.
* ``CONTEXT_DATA`` after ``rst_n`` alone, since the specification does not
  say whether the snapshot is cleared.
* The scan ports. The bench holds ``scan_en``, ``scan_mode`` and ``scan_in``
  at 0 and does not look at ``scan_out``, which is low in the RTL and carries
  the ends of the stitched chains in a routed netlist. The scan ports are
  checked by the scan shift simulation of the routed netlist
  (``tools/scan_shift.sh`` with ``scripts/scan_chains.py``), not by this
  bench.
* The ``hresetn`` sweep covers twelve cycles of one access. The phase of
  ``hclk`` against ``clk`` is not swept beyond its natural drift.
* The bench's own passes use zero REs only. Tap-dependent arithmetic is
  covered by the cases.
* The ports the bench drives follow the rules by construction. They are not
  checked.

Running the bench
=================

Sign-off builds and runs the bench from the project's root. To run it by
hand, build with Verilator and start each run from the root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module srs_tracker_tb \
     -Mdir build/tb rtl/srs_pkg.sv $(ls rtl/*.sv | grep -v srs_pkg) \
     models/*.v tb/*.sv
   build/tb/Vsrs_tracker_tb +test=context +period_ns=0.941

The four-state run is ``tools/xcheck.sh``. Its log is in ``build/xcheck/``.
