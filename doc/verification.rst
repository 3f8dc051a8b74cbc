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
symbol (only in cases without a bad symbol, where the count is exact). The
number of captures comes from the case's ``info.txt``, because the ``repeat``
case captures one symbol number twice.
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
       that context's delay copy at 15. Last, the ``rounding`` case (see
       `Tap rounding`_).
     - Lane product, Lane sum and taps
     - 8
   * - ``+test=rows``
     - Two different symbols captured into the same rows, both bit-exact.
       Then the ``repeat`` case, one symbol number captured again eight
       slots later (see `Repeated symbol number`_).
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
     - The ``before_reset`` case, which leaves every delay copy away from
       zero. Then bench traffic until a pass is running, a symbol is arriving
       and a record is half sent, with the command queue full of commands for
       the arriving symbol, then ``rst_n`` alone for exactly 8 cycles. In the
       first cycle after the reset the held command, a beat of its symbol and
       a register write are offered. The command must be rejected as late,
       and a write answered ERROR must have been dropped. The ``after_reset``
       case then gives every context its first pass without restart (see
       `Delay copies across rst_n`_), and the ``rows`` case is played in
       full. Last, ``rst_n`` is swept over a register access (see `rst_n
       over a register access`_).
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
with ``LANES`` set to 3. In the bench check of the mutant run named under
`Surviving mutants`_, the twelve runs took 1.7 s together and simulated
238 us, against 213 us before the `Targeted cases`_ and the `rst_n over a
register access`_ sweep were added.

Targeted cases
==============

Four cases were added for faults that the other cases could not show. The
generator builds them from the model like every other case, and the model
checks in ``model/check_model.py`` (``make model``) show what they catch.

Tap rounding
------------

A tap rounds each rotated lane sum by 13 bits, so a fault that moves a
product by a few LSB changes a tap only in cycles where the sum lies next to
a rounding step. A fault in digit 1 of a radix-4 Booth product (the negate
term of the digit recoded from multiplier bits 3 to 1) moves the product by 4
in about half the cycles, and in random data that changes a rounded term in
about one cycle in 4,000 (4 of the 8,192 residues, in half the cycles).

The ``rounding`` case puts the sums next to a step on purpose. It has eight
comb-4 passes over 272 resource blocks, 272 cycles each at three lanes, and
each pass serves one tap part, real or imaginary. For every cycle the
generator searches the RE of lane 0, with small random REs on the other
lanes, for a lane sum whose rotated part lies 0 to 3 LSB above a rounding
step, where a fault that lowers a product by 4 moves it. The real part
subtracts the product of the imaginary sum and the sine, so a cycle that
serves that product puts the part 1 to 4 LSB below a step instead, and no
cycle is placed where one product's fault would move the part back. Among
the REs that qualify the generator takes the one closest to a lane sum
planned by least squares, which steers each pass to taps where the served
part alone lies outside 16 bits (35,000 to 42,000 against at most 29,000 for
the other seven), so the normalization shift is 1 and that part decides it.
The served part lies next to a step in 250 to 262 of the 272 cycles of each
pass. The case sets ``GAIN_DELAY_P`` to 65535, so that every step of the
discriminator reaches the delay in the record.

The model check ``tap faults`` replays the case files with each of the 16
digit-1 faults (four taps, four products each) and with each of the eight tap
parts left out of the fit test for shift 0. Each of the 24 faults changes at
least one of the eight records. The table gives, for each digit-1 fault, the
cycles in which it moves a rounded term and the records it changes.

.. list-table::
   :header-rows: 1

   * - Tap
     - real sum x cosine
     - imaginary sum x sine
     - real sum x sine
     - imaginary sum x cosine
   * - 0
     - 69 cycles, 1 record
     - 56 cycles, 1 record
     - 94 cycles, 2 records
     - 96 cycles, 1 record
   * - 1
     - 66 cycles, 1 record
     - 57 cycles, 1 record
     - 91 cycles, 1 record
     - 100 cycles, 1 record
   * - 2
     - 75 cycles, 2 records
     - 50 cycles, 1 record
     - 96 cycles, 1 record
     - 101 cycles, 1 record
   * - 3
     - 61 cycles, 1 record
     - 63 cycles, 1 record
     - 97 cycles, 2 records
     - 98 cycles, 1 record

On the ``small`` case the same faults leave 19 of the 24 undetected, and the
check requires that, so it still shows that it can fail. It failed as a whole
when the ``small`` case was put in place of ``rounding``.

Delay copies across rst_n
-------------------------

``rst_n`` must clear the delay copies of all 64 contexts. The
``before_reset`` case gives every context a restart pass with its own delay,
100 to 20,000 in 1/1024 sample of either sign, in two symbols of 32 commands,
so that every copy is away from zero. After ``rst_n`` the ``after_reset``
case gives every context its first pass without restart, in shuffled order,
and each must start from delay 0 with its fresh flag set. In ``reset_core``
the bench traffic between the two restarts eight of the contexts 20 to 35
with delays of its own, which are not zero either.

The model check ``delay copies`` replays ``after_reset`` with the copies that
``before_reset`` leaves, and the record of each of the 64 contexts changes.
The check failed when the commands of ``after_reset`` carried the restart
flag.

Repeated symbol number
----------------------

A command may name the symbol number that the block captured last, eight
slots later, with no capture in between, for example for an aggressor that
sounds every eight slots while nothing else is commanded. The ``repeat`` case
captures symbol 101 for four commands, then sends one beat of symbol 49 on
each antenna, so that 101 lies 52 symbols ahead of ``now``. It then sends 32
commands for 101, which occupy every entry of the queue whatever its pointer,
and symbol 101 again with new REs. Every pass restarts its context, because
the run plays the case after ``rows``. All 32 records must come from the
second capture.

rst_n over a register access
============================

The specification asks for each reset at its minimum length in each cycle of
a transfer between the clocks. ``reset_fabric`` sweeps ``hresetn``, and
``reset_core`` ends with the same sweep of ``rst_n`` alone. The bench first
times a read of ``GAIN_DELAY_I`` alone, 24 ``clk`` cycles from the start of
its address phase to its end, and a second read right behind it, which also
waits for the first one's acknowledge to fall (24 more). For k from 0 to 48
it then starts one access, a write to a spare ``PAPR_TABLE`` word for even k
and a read of ``GAIN_DELAY_I`` for odd k, and lowers ``rst_n`` for exactly 8
cycles, 0.3 of a period after the (k + 1)th ``clk`` edge that follows the
start. The next access, a write to ``GAIN_DELAY_P``, starts in the first
``hclk`` cycle after ``rst_n`` rises, or as soon as the swept access ends if
that is later. The last column of the table is from the ``reset_core`` run in
Verilator 5.046 on the RTL.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome the documents allow
     - Outcome in the run
   * - swept access
     - completes with OKAY, or with ERROR only if its address phase ended
       after ``rst_n`` fell
     - 49 of 49 OKAY
   * - swept read
     - the value before the reset (0x777) or the reset value (32)
     - 19 of 24 the value before, 5 the reset value
   * - swept table write
     - taken when answered OKAY, because ``rst_n`` keeps the table
     - 25 of 25 taken
   * - following write
     - OKAY and taken, or ERROR and dropped (``GAIN_DELAY_P`` reads 256)
     - 11 of 49 OKAY and taken, 38 ERROR and dropped

With the reset of ``acknowledge`` removed from a copy of ``core_regs`` the
sweep failed, because the access after one of the resets never completed,
while the ``registers`` run, with its single access across ``rst_n``, still
passed.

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

Counter saturation case
=======================

From version 1.1 each status counter holds at 0xFFFFFFFF until firmware
writes it (:doc:`spec`, section "Status counters"). Sign-off's bench cannot
reach the top, because 2^32 events take about 4 s of core time even at one a
cycle, and the bench may not reach inside the design to start a counter near
it. The case is therefore a bench of its own, ``counter_saturation_tb`` in
``tb/counter/``. It instantiates ``srs_tracker`` with the ``stream_source``,
``result_monitor``, ``ahb_master`` and ``context_model`` modules and runs in
the four-state simulator through ``tools/counter_saturation.sh``, which takes
an RTL folder or a netlist. The result monitor checks every record of the
bench's traffic against the context model, as in the other runs.

Preloading a counter
--------------------

The bench brings a counter near the top by forcing its storage between two
clock edges, while no traffic is in flight. The counter is kept in four byte
segments (``count_byte``), each with a registered flag that the byte is all
ones (``byte_full``). Both are forced to a consistent value.

.. list-table::
   :header-rows: 1

   * - Design
     - What is forced
   * - RTL
     - ``u_ahb.u_core.count_byte[i][s]`` to byte ``s`` of the value, and
       ``u_ahb.u_core.byte_full[i][s]`` to 1 where that byte is 0xFF, for
       counter ``i`` in register order
   * - netlist
     - the output pin of every flop named after those registers
       (``\u_ahb.u_core.count_byte[0][0][3]$_SDFFE_PP0P_`` holds bit 3 of
       ``COUNT_LATE``), to the inverse of the bit on a ``QN`` pin

The forces hold over two rising edges, so that each flop takes the forced
value back through its own next-state logic, and are then released. In the
RTL a released variable keeps its value until the next assignment.
``tb/counter/preload.py`` writes the preload task for the RTL, or for a
netlist from its flop names, and stops unless it finds all 192 byte flops.
The netlists run so far keep 18 of the 24 flags, all but the top byte's,
and the generator forces the flags that it finds. Every preload is read back
over AHB-Lite before the first event, so a missed flop or a wrong polarity
fails the case.

Events
------

Every step is made at the ports by the counter's own event, as
:doc:`interface` defines it. Each antenna drops its beats until its first
``tlast`` after ``rst_n``, so the bench first sends one such beat on each.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
   * - ``COUNT_LATE``
     - a command for a symbol whose first beat has been taken, rejected with code 1
   * - ``COUNT_FIELD``
     - a command with comb offset 2 at comb 2, rejected with code 2
   * - ``COUNT_SYMBOL``
     - a command, then its symbol ended after 10 beats on antenna 0 and 5 on
       antenna 1, rejected with code 3
   * - ``COUNT_STALL``
     - two symbols back to back with two passes over 272 resource blocks
       each, so that the second capture waits for the buffer
   * - ``COUNT_PASSES``
     - one measurement command for each pass, before a full symbol
   * - ``COUNT_DROPPED``
     - one-beat antennas, with ``tlast``, of a symbol that no command names

Steps
-----

Five of the counters step by exactly one an event and go through the steps
below. The register is read after each.

.. list-table::
   :header-rows: 1

   * - Preload
     - Events
     - Expected
     - Shows
   * - 0xFFFFFEFF
     - 1
     - 0xFFFFFF00
     - a count below the top, with the carry into the second byte
   * - 0xFFFFFFFD
     - 1
     - 0xFFFFFFFE
     - a count just below the top
   * -
     - 2 more
     - 0xFFFFFFFF
     - the top reached and passed
   * -
     - 1 more
     - 0xFFFFFFFF
     - the hold under a further event
   * -
     - a write of 0x5A5A5A5A
     - 0
     - a write clears the counter at the top
   * -
     - 1
     - 1
     - a count again from zero

A stall lasts many cycles, so ``COUNT_STALL`` is bounded rather than exact.
From 0xFFFF0000 one stall episode must step it by at least 2 and by no more
than the cycles that ``s_axis_re_tready`` was low. The same episode from
0xFFFFFFFE must leave 0xFFFFFFFF, and after a write the count from zero must
again lie between 1 and the cycles that ``tready`` was low. Finally all six
counters are preloaded to 0xFFFFFFFF and ``COUNT_LATE`` to 0, and one late
command must leave ``COUNT_LATE`` at 1 and the other five at the top.
``+counter=N`` plays the steps of counter ``N`` alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Design
     - Target
     - Plays the case
   * - patched RTL (``build/eco/src/rtl``)
     - ``make counter-saturation-rtl``
     - yes, passes
   * - synthesized netlist of the patched RTL
     - ``make counter-saturation-synth``
     - yes, passes
   * - routed netlist of the ECO layout
     - ``make counter-saturation-routed`` (``ECO_ROUTED_NETLIST``)
     - yes, passes (192 counter flops and all 24 segment flags preloaded,
       13 s)
   * - 1.0 RTL (``rtl/``)
     - ``tools/counter_saturation.sh rtl``
     - yes, fails as it must at the first read past the top
   * - sign-off's bench, in Verilator and on its netlists
     - none
     - no, because the preload reaches inside the design

The script exits 1 with a ``counter saturation: FAIL`` line when a check
fails, the simulator exits with an error or the run ends without its pass
line, and when the input or a counter flop is missing. The run record
"Counter saturation case" gives the failing line on 1.0 and the run times.
The routed 1.0 netlist (scan flops, ``scan_en`` held at 0) failed at the same
line as the 1.0 RTL, so the preload works on scan flops too.

The case leaves out an event in the cycle of a clearing write, which
:doc:`spec` says is lost, the carries into the third and fourth bytes below
the top, and ``UPDATE_LATENCY``, which keeps its behaviour and is checked by
the ``registers`` run. The flag value that the preload sets is taken from the
description of the counter registers. A preload that set the flags wrongly
would start the counter from a state it cannot reach, which shows as a
failure unless the design happened to behave as specified from there. The
case runs from one seed only and has not been tried in Verilator.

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
control logic. On the current RTL the draw left ten survivors before the
cases above were added, with 25 of 30 and 15 of 20 caught. A mutant check
with the new cases (``signoff run --only bench,coverage,mutants``, the same
draw, on the RTL and bench of this release) caught 27 of 30 (90%, where 85%
is needed) and 17 of 20 (85%, where 70% is needed), and every mutant caught
before was caught again. The whole sign-off run with ``--record`` on
commit ``97c8202`` gave the same figures and the same six survivors. During
the work on release 1.1 the mutant check (``signoff run
signoff/srs_tracker.toml --only lock,design,bench,coverage,mutants``) ran
again on the unchanged RTL and bench, with the same figures and the same six
survivors. The table gives each of the ten survivors, what it changes and
where it stands, with the run that catches it.

Release 1.1's sources draw other mutants, because the draw follows each
expression's text and the patch changes the counters' lines. The mutant check
on the patched copy (``signoff/srs_tracker_eco.toml``, in CI's bench step and
in the whole run) caught 26 of 30 and 16 of 20. Two survivors lie in the new hold logic of
``core_regs``, because no run of sign-off's bench brings a counter near the
top. Both fail the `Counter saturation case`_ on a copy of the patched RTL
with the mutant written in by hand:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - First failing line of ``tools/counter_saturation.sh``
   * - 7
     - a write to counter ``i`` clears the segment flags of counter ``i`` xor 1
     - ``COUNT_LATE one event after the write: reads 0x00000000, expected
       0x00000001``
   * - 99
     - the three lower flags inverted in the full test
     - ``COUNT_LATE one event below the top: reads 0xfffffeff, expected
       0xffffff00``

They are caught outside sign-off's figure too. The other six survivors of
the 1.1 draw are those of 1.0, under the same numbers, and the table below
gives them (whole run with ``--record`` on ``aac6a5f``).

Five of the six, 18, 23, 27, 92 and 96, hold a clock gate open or clock a
register without need, which costs power and changes no output. Each is
caught by the `Clock gate checks`_, which look inside the design and so
stand beside sign-off's bench. They are caught outside sign-off's figure,
which stays at 27 of 30 and 17 of 20. Mutant 91 has no such rule and stays a
survivor.

For all six, the absence of a port effect below rests on tracing the RTL by
reading it, as each entry says. That reasoning was not proved, the sign-off
proof did not decide these mutants, and no simulation compared the ports of
a mutated netlist with the unmutated one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - State
   * - 0
     - Booth negate term inverted in tap 3's product of the real lane sum
       and the sine (``booth_multiplier``), for digit 1 only
     - Caught by ``fullscale``, in the ``rounding`` case, whose model check
       shows the same fault caught in all 16 products (see `Tap
       rounding`_).
   * - 105 (control)
     - Reset of one delay copy lost (``pass_sequencer``, context 47)
     - Caught by ``reset_core``, at context 47's record in the
       ``after_reset`` case, which starts all 64 contexts from their copies
       after ``rst_n``.
   * - 30
     - ``capture_start & entry_valid[i]`` stuck at 1 in ``entry_bound``
       (``command_queue``, entry 26)
     - Caught by ``rows``, in the ``repeat`` case. Entry 26 is then bound
       whenever its status is good and its symbol equals
       ``capture_symbol``, which holds the number captured last. A command
       for that number eight slots later is bound as it is written. Unless
       it is at the head of the queue, ``any_bound`` then keeps
       ``buffer_free`` low, the capture of its symbol waits with
       ``s_axis_re_tready`` low for good, and the run stops at the watchdog.
       At the head it would issue at once, on the old capture.
   * - 102 (control)
     - ``top != '0`` stuck at 0 in the fit test of tap 3's imaginary part
       at shift 0 (``tap_normalize``)
     - Caught by ``fullscale``, in the ``rounding`` pass whose tap 3
       imaginary part alone lies outside 16 bits. The model check shows the
       same for all eight parts.
   * - 23
     - ``write_select`` stuck at 0 in bank 7's ``read_done`` (``re_bank``)
     - Survivor in sign-off's figure, caught by the clock gate check in all
       twelve runs. No port effect. A read that the pass setup registers at
       edge E sets ``chip_enable`` at E+1, the macro reads at E+2 and the
       output register loads the word at E+3. The gather's ``transport``
       register takes it at E+4, and the lane selects it at E+5 by the bank
       of its own issue cycle, so each word is used only at the edge after
       it is loaded. With the mutant the output register also loads at W+3
       after a write registered at W, with the macro's meaningless output of
       a write cycle. That load replaces a word that has already been used:
       it cannot fall on a read's own load edge, because the macro serves
       one request per cycle. Read and write requests never meet in one
       cycle, because a capture starts only with ``buffer_free``, which
       needs ``reading`` low, and the passes of a symbol issue only after
       its ``capture_done``.
   * - 96 (control)
     - ``issue`` stuck at 1 for lane 2's ``ramp`` (``srs_lane``)
     - Survivor in sign-off's figure, caught by the clock gate check in 11
       of the twelve runs. No port effect. The ramp then also steps at edges of the
       lane's gated clock without an issue. The pass setup raises ``load``
       in the cycle before a pass's first issue, and ``issue`` stays high
       from the next cycle to the pass's last, so from each load to the
       last issue every gated edge is a load or an issue edge and the ramp
       takes the same values. The extra steps fall in the busy cycles (up
       to eight) after the last issue and end at the next load, which
       reloads the ramp. The products formed from them leave the lane
       outside every pass's first to last cycle, and the taps restart at a
       pass's first cycle and load their outputs at its last.
   * - 91 (control)
     - ``request_write`` stuck at 0 in ``table_read`` (``core_regs``)
     - Survivor. Its only port effect is a delay of one cycle, which the
       documents leave open. A write to ``PAPR_TABLE`` then also raises
       ``table_read`` in its DECODE cycle, as a table read does without the
       mutant, and the table lends its row multiplexer for the next cycle
       (``row_borrowed``). A load of the pass register that falls in that
       cycle waits one cycle and loads the same codes, because the table
       write lands at the end of the cycle after it. The word that the
       mutant loads into ``table_read_data`` is not returned for a write.
       The pass's issue, its record, the buffer's release and
       ``s_axis_re_tready`` can then come one cycle later, as they do for a
       table read at the same time. The specification gives no cycle-exact
       timing for these, so no test written from it can fail this mutant.
       No run writes the table while passes wait. No clock gate is
       involved, so the clock gate checks have no rule for it.
   * - 18
     - Bit 2 of tap 3's ``busy`` stuck at 1 (``tap_rotator``)
     - Survivor in sign-off's figure, caught by the clock gate check in all
       twelve runs. No port effect. ``busy`` never reaches 0, so the tap's
       gated clock runs in every cycle instead of from each valid cycle to
       six cycles after it. Between passes the extra edges shift zeros into
       ``first_delay`` and ``last_delay`` (the pass setup raises ``first``
       and ``last`` only in a pass's first and last issue cycles) and add
       idle sums to the accumulator. The accumulator restarts at an edge
       where ``first_delay[5]`` is set and the tap output loads only where
       ``last_delay[5]`` is set, both within a pass, where ``valid`` is high
       in every cycle and the gate is open with or without the mutant. Six
       edges after a pass's last valid cycle both flag registers hold only
       zeros, so no stale flag acts in either version.
   * - 92 (control)
     - ``busy != 0`` stuck at 1 in tap 0's gate enable (``tap_rotator``)
     - Survivor in sign-off's figure, caught by the clock gate check in all
       twelve runs. No port effect, for the reason given for mutant 18,
       since the gate of tap 0 stays open in every cycle.
   * - 27
     - Test enable of the loop update's ``clk_every`` gate stuck at 1
     - Survivor in sign-off's figure, caught by the clock gate check in all
       twelve runs. No port effect found. The gate then stays open in every
       cycle instead of while ``busy`` (a hand-off pending, an occupied
       stage or a register operation pending). The registers on
       ``clk_every`` (square operands, power sums, divider and CORDIC
       stages, gain products) load at every edge from the stage before
       them, or, in the write slot of the divider and the CORDIC, from
       themselves after a read-slot load from the stage before. Every value
       an operation uses is then loaded from its own data while it is in
       flight, when the gate is open in both versions. Not every register of
       those modules was checked against this reading.

Release 1.2 draw
----------------

Release 1.2 changes the lines of the table, queue, FIFO, delay copies and
SRAM clocks, so the draw moves there. A first mutant check on the 1.2 RTL
caught 25 of 30, one short of the bar. Its prover could not model the design,
because the per-element clocks made the gated register arrays read as
memories with many write clocks, so no survivor was proved equivalent or set
aside. With those arrays packed (commit ``a92cfe1``), the mutant check
(``make bench``, the sign-off command with lock, design, bench, coverage and
mutants) caught 27 of 30 (90%) and 15 of 20 in control logic (75%), with one
mutant proved equivalent and one set aside by rule (15, a table word gate's
test enable stuck at 0, which shows only in scan mode). Coverage was 99.5% of
lines and 97.4% of branches.

Survivors 7, 19 and 24 and 91, 92 and 96 are the 1.1 survivors 7, 18 and 23
and 91, 92 and 96 under new numbers, with the same state as in the tables
above. Survivor 100 is 1.1's 99, which the counter saturation case catches.
Survivor 99 is new in the draw, although ``pass_setup`` did not change: the
reset of ``read_delay``, the three cycles in which reads stay outstanding
after an issue, is lost. The register shifts in ``issue``, which is itself
reset, so three edges into any core reset it holds 0 whether or not it is
reset, and the core reset lasts at least eight cycles. The mutant therefore
changes nothing after a reset of the specified length. With it written into a
copy of ``rtl/`` the four-state run passed, with every control output known
for 2,839 cycles. No test can fail it within the interface, and it stays a
survivor of the bench.

The reset copy for the ready outputs (commit ``889acf8``) changed the draw
again. The whole sign-off run on commit ``8629e06`` (the RTL of ``889acf8``)
caught 26 of 30 (86.7%) and 16 of 20 in control logic (80%). Mutant 21 was
proved equivalent, and 15 and 99 were set aside by rule. The survivors are
7, 19, 24 and 28 in the whole draw and 91, 92, 96 and 100 in control logic.
Mutant 28 ties ``rst_n`` at input ``B1`` of the ready outputs' reset select
(``u_port_select``) to 0, which shows only with ``scan_mode`` at 1, where the
bench never goes. The `Scan-mode reset`_ test fails on it, as on the other
ties of both selects but one, which the `Scan mode changed near a release`_
test catches. The other seven are the survivors of the tables above.

Release 1.3 draw
----------------

Release 1.3 changes no RTL, so the draw is that of 1.2. The whole sign-off
run of the 1.2 GHz grade on commit ``dd192e4`` caught 26 of 30 (86.7%) and
16 of 20 in control logic (80%), with mutant 21 proved equivalent and 15 and
99 set aside by rule, and the survivors 7, 19, 24 and 28 and 91, 92, 96 and
100 of the tables above. Coverage was 99.5% of lines and 97.4% of branches.
The bench ran with the core clock at 833 ps.

The workload's symbol takes 8,768 cycles at 833 ps against 8,767 at 941 ps,
in the same RTL. The bench's AHB-Lite master runs on ``hclk`` at 2.5 ns in
both grades, and every transfer between ``hclk`` and ``clk`` passes a
synchronizer, so the number of ``clk`` cycles that such a transfer takes
depends on the ratio of the two periods. We take the one cycle to come from
there. It was not traced cycle by cycle. The other cycle figures (544 pass
cycles, 17 cycles of update latency) are the same at both periods, and all
three stay within their goals.

Release 1.6 draw
----------------

Release 1.6 is drawn from the patched copy, with ``LAST_ERROR`` and the
abandoned-access change. The release run on ``1dbd0c8`` (1.2 GHz grade)
caught 26 of 30 (86.7%) and 16 of 20 in control logic (80%) on the locked
bench alone, which is what binds at a release, with 15 and 92 set aside by
rule. The survivors are 7, 19, 24 and 28 in the whole draw and 91, 96, 99 and
100 in control logic, all of them survivors of the tables above; 99, the lost
reset of ``read_delay``, was set aside by rule in the 1.3 run and stands as a
survivor here. The whole run with ``--record`` on the working build of
``abff031`` drew the same mutants but left 92 a survivor (15 of 20, 75%),
since the set-aside analysis is not decided in every run. No mutant lies in
the changed lines of ``core_regs``. Coverage was 99.5% of lines and 97.4% of
branches on the locked bench (97.6% with the extra benches, which do not
count at a release).

Proof against release 1.2
-------------------------

With no RTL change, ``make speed-equiv`` proves the synthesized netlist of
1.3 (synthesized at 833 ps) equal to the synthesized netlist of the 1.2
sources, which make rebuilds from the 1.2 release commit, register by
register with ``scan_en`` at 0. It gave EQUIVALENT. On a copy of the 1.3
netlist with one AND gate of the loop filter turned into an OR it gave
NOT-EQUIVALENT. No register moved, so this proof and each netlist's own
proof against the RTL stand for the function.

The scan chains of 1.3 are walked again one clock leaf at a time after the
clock tree. Each chain keeps its ports, length and parity, and the flops
between its ends take a new order. The scan shift run of the final netlist
(``make scan-shift``) shifts through every chain and passed.

Clock gate checks
=================

:doc:`spec` (section "Clock gates") gives the cycles in which the bank, tap
and loop update gates pass an edge, and says that a lane's residues change
only at a load or issue. Sign-off's bench sees the ports alone, where none of
this shows, so the rules are checked by assertions bound into the RTL.
``tests/clock_gates/clock_gate_checks.sv`` binds a checker into every
``re_bank``, ``tap_rotator``, ``srs_lane`` and ``loop_update``, 16 instances
in all. ``tools/clock_gate_check.sh`` runs the bench with them in the
four-state simulator, once for each of the twelve runs of sign-off's bench.

.. list-table::
   :header-rows: 1

   * - Checker
     - Fails when
   * - bank
     - the output register's gated clock rises at the end of a cycle that is
       not the second after a read request to the bank
   * - tap
     - the tap's gated clock rises at the end of a cycle with ``valid`` low
       in it and in the six cycles before it
   * - lane
     - a residue changes at the end of a cycle without ``load`` or
       ``issue``
   * - update
     - ``clk_every`` or a slot clock rises at the end of a cycle with no
       hand-off pending, no stage occupied and no register operation pending

The checkers watch the gated clocks themselves, so a gate held open by its
enable and one held open by its test enable fail alike. Each rule applies
with ``scan_en`` low, and outside reset. The banks have no reset, so a bank's
checker starts once its read and write requests have been known for seven
cycles. Each checker also counts the cycles in which its rule holds the gate
shut (for a bank, only those that come two cycles after a write) or, for a
lane, holds the residues with the gate open and a non-zero ramp step.

The script fails when a run fails or breaks a rule, when a run lacks one of
the 16 summaries, and when no run reaches a counted cycle at some instance,
since such a rule would pass on any mutant. A missing RTL folder or RTL file,
a simulator that does not start, or a run over 30 minutes fails too. ``make
clock-gate-check`` runs it on ``rtl/``, ``CLOCK_GATE_RTL`` names another RTL
folder, and ``make clock-gate-check-eco`` runs it on the release 1.1 copy made
by ``make eco-src``. The bench and the list of sources come from the
project's root in every case.

Results
-------

``make clock-gate-check THREADS=4`` passed all twelve runs on ``rtl/`` in
7.3 s of wall time (26 s of user time). ``make clock-gate-check-eco THREADS=4``
passed on the release 1.1 copy in 6.6 s. In ``workload`` each tap's rule held
its gate shut in 5,896 cycles, the update's in 30,826 cycles and bank 7's in
618 cycles after a write, and each lane held its residues through 24 open
cycles with a non-zero ramp step. With only ``+test=registers`` the script
failed, because no lane reached such a cycle in that run.

Each of the five survivors was applied by hand to a copy of ``rtl/``, from
its place and change in ``mutants.csv`` of the mutant check named in
`Surviving mutants`_. For 23 and 96 the copy gives ``re_bank`` or
``srs_lane`` a parameter with its bank or lane number, so that only the drawn
instance changes. On every copy each of the twelve runs still ended in
``BENCH PASS``, and the script failed.

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 54

   * - Mutant
     - Hand copy
     - Runs failed
     - First failure in ``workload``
   * - 18
     - tap 3 reads bit 2 of ``busy`` as 1
     - 12 of 12
     - ``g_tap[3].u_tap.u_tap_gate_check.gate_closed edge at 15.526 ns with
       no valid cycle in the last seven``, then 5,895 more
   * - 92
     - tap 0's gate enable is ``valid | 1``
     - 12 of 12
     - ``g_tap[0].u_tap.u_tap_gate_check.gate_closed edge at 15.526 ns with
       no valid cycle in the last seven``, then 5,895 more
   * - 27
     - test enable of ``u_every_gate`` tied to 1
     - 12 of 12
     - ``u_update.u_update_gate_check.every_closed clk_every edge at
       15.526 ns while idle``, then 30,825 more
   * - 23
     - bank 7's ``read_done`` loads ``chip_enable`` alone
     - 12 of 12
     - ``g_bank[7].u_bank.u_bank_gate_check.gate_closed edge at 125.623 ns
       with no read two cycles before``, then 617 more
   * - 96
     - lane 2's ramp steps at every gated edge without ``load``
     - 11 of 12
     - ``g_lane[2].u_lane.u_lane_residue_check.residues_held residues
       changed at 9857.445 ns without a load or issue``, then 23 more

For mutant 96 only ``registers`` passed, since it has no cycle in which a
stray step would show. The failures in ``workload`` match the counted cycles
of the unmutated run one for one. The hand copies follow the descriptions in
``mutants.csv`` and are not the mutated RTL that sign-off simulates.

The assertions on the two slot clocks were tried on two more copies, with the
test enable of the read or the write slot gate tied to 1. In ``workload``
each failed first at 15.526 ns (``even_closed`` and ``odd_closed``), and the
bench failed on both copies as well, with a wrong record.

Power gate checks
=================

Release 1.2 adds 233 clock gates for power, and :doc:`spec` (section "Clock
gates") gives for each of them the cycles at whose end it passes an edge. A
gate that opens too often costs power, and one that opens a cycle late can
load the same value, so the bench need not see either. The rules are
therefore checked by assertions bound into the RTL, as for the other gates.
``tests/clock_gates/power_gate_checks.sv`` binds a checker into every
``re_bank``, ``ctx_ram``, ``papr_table``, ``command_queue``,
``result_stream`` and ``pass_sequencer``. Each of them holds one rule checker
for each gate of its module, and these read the gated clock at the output of
the gate's own ``clock_gate`` instance.

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 24

   * - Gate
     - Instances
     - Edge at the end of a cycle with
     - Applies
   * - SRAM clock (``u_sram_gate``)
     - 9
     - ``chip_enable`` set. The macro's own ``clk`` pin is checked against
       its ``ce_in`` pin in the same way.
     - from the first cycle with ``chip_enable`` known, in reset too
   * - low-PAPR table word (``g_row[u].g_word[w].u_gate``)
     - 120
     - ``table_write`` high and ``table_word`` equal to 4u + w
     - from the first cycle in which that is known, in reset too
   * - command queue entry (``g_entry[i].u_gate``)
     - 32
     - ``check_valid`` high and ``write_pointer`` equal to i
     - outside reset
   * - result FIFO slot (``g_slot[s].u_gate``)
     - 8
     - ``record_valid`` high and ``write_count[2:0]`` equal to s
     - outside reset
   * - delay copy (``g_copy[c].u_gate``)
     - 64
     - ``rst_n`` low, or ``writeback_valid`` high and ``writeback_context``
       equal to c
     - from the first cycle with ``rst_n`` known

Every rule is checked both ways with ``scan_en`` low. At each gated edge the
rule must have held in the cycle that the edge ends, which catches a gate held
open. After each cycle in which the rule held, the last gated edge must fall
exactly at the clock edge that ended that cycle, which catches a gate that
closes a cycle early or opens a cycle late. The banks and the table have no
reset of their own, so their rules start once they are known and then apply
in reset as well. The SRAM rule allows no other edge at all. For the table
words this is stricter than the specification, which allows an edge in
reset, but ``table_write`` is cleared by the core reset, so none is expected.
A delay copy's rule includes the reset, which must open its gate.

Each rule checker prints one summary with its checked edges, the cycles in
which its rule held, and its failures. An SRAM's summary counts the gate
output and the macro pin together, so its figures are twice the macro's
edges. A delay copy counts only write-backs outside reset as held, because
every copy sees the same reset cycles.

``tools/power_gate_check.sh`` runs the bench with the checkers in the
four-state simulator, once for each of the twelve runs of sign-off's bench
(``POWER_GATE_RUNS`` gives other runs, one a line). It fails when a run fails
or breaks a rule, when a run lacks one of the 233 summaries, has one it
cannot parse or a kind with other than 9, 120, 32, 8 or 64 instances, and
when no run gives some instance both a checked edge and a held cycle. A
missing RTL folder or file, a simulator that is not found or does not start,
and a run over 15 minutes (``POWER_GATE_TIMEOUT``) fail too. Every instance
is reached, so none is listed as out of reach. ``make power-gate-check`` runs
it on ``rtl/``, and ``POWER_GATE_RTL`` names another RTL folder.

Power gate results
------------------

``RTL_DIR=rtl THREADS=4 tools/power_gate_check.sh`` passed all twelve runs on
the RTL of commit ``10994d1`` in 15.0 s of wall time (60.1 s of user time),
one or two seconds a run. The
files were the 31 RTL files of design.json from ``rtl/``, the five models,
the five bench files and the checks. Every run printed all 233 summaries with
no failure. The table gives the sums over the twelve runs.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instances
     - Edges checked
     - Cycles held
     - Runs that reach every instance
   * - SRAM clock
     - 9
     - 568,836
     - 568,836
     - all twelve
   * - table word
     - 120
     - 351
     - 351
     - ``registers``
   * - queue entry
     - 32
     - 532
     - 532
     - seven
   * - FIFO slot
     - 8
     - 494
     - 494
     - eleven
   * - delay copy
     - 64
     - 43,337
     - 457
     - ``reset_core``

In ``workload`` each bank's SRAM gate passed 7,092 to 7,194 edges and the
context RAM's 96, which matches the enabled shares of 22.3% and 0.3% in
:doc:`spec` (section "Power"). Only ``registers`` writes all 120 table words
and only ``reset_core`` writes back all 64 contexts. With ``+test=workload``
alone the script failed, because that run writes no table word and writes
back only 16 contexts.

Each gate kind was then broken in two copies of ``rtl/``. In the first the
gate's enable was tied to ``1'b1``. In the second the SRAM and queue gates
took their enable from the request before its register, so they open and
close a cycle early. The table word and FIFO slot gates took it through a
new register, so they open a cycle late, and the delay copy gates lost the
reset term of their enable. Each copy ran two runs that reach the gate, and
the script failed on all ten, with both runs failing on every copy. The first
broken rule of the first run is given below, without the ``srs_tracker_tb.dut``
prefix.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Copy
     - Runs
     - Bench
     - First failing line
   * - SRAM gates open, in ``re_bank`` and ``ctx_ram``
     - ``workload``, ``registers``
     - both pass
     - ``g_bank[0].u_bank.u_sram_gate_check.u_gate_rule.edge_allowed edge at
       3.293 ns without chip_enable``
   * - SRAM gates on ``write_enable | read_enable`` (bank) and ``request``
       (context RAM)
     - ``workload``, ``registers``
     - both fail
     - ``g_bank[0].u_bank.u_sram_gate_check.u_gate_rule.edge_allowed edge at
       110.567 ns without chip_enable``
   * - table word gates open
     - ``registers``, ``fullscale``
     - both fail
     - ``u_sequencer.u_papr.u_papr_gate_checks.g_row_check[0].g_word_check[0].u_word_check.u_rule.edge_allowed
       edge at 4.234 ns without a write to the word``
   * - table word enable registered
     - ``registers``, ``fullscale``
     - both pass
     - ``u_sequencer.u_papr.u_papr_gate_checks.g_row_check[0].g_word_check[0].u_word_check.u_rule.edge_allowed
       edge at 1817.541 ns without a write to the word``
   * - queue entry gates open
     - ``workload``, ``errors``
     - both fail
     - ``u_sequencer.u_queue.u_queue_gate_checks.g_entry_check[0].u_entry_check.u_rule.edge_allowed
       edge at 15.526 ns without a push into the entry``
   * - queue entry gates on ``accepted``
     - ``workload``, ``errors``
     - both fail
     - ``u_sequencer.u_queue.u_queue_gate_checks.g_entry_check[0].u_entry_check.u_rule.edge_allowed
       edge at 91.747 ns without a push into the entry``
   * - FIFO slot gates open
     - ``workload``, ``errors``
     - ``workload`` passes
     - ``u_results.u_slot_gate_checks.g_slot_check[0].u_slot_check.u_rule.edge_allowed
       edge at 15.526 ns without a record written to the slot``
   * - FIFO slot enable registered
     - ``workload``, ``errors``
     - both fail
     - ``u_results.u_slot_gate_checks.g_slot_check[0].u_slot_check.u_rule.edge_allowed
       edge at 2215.584 ns without a record written to the slot``
   * - delay copy gates open
     - ``reset_core``, ``workload``
     - both fail
     - ``u_sequencer.u_copy_gate_checks.g_copy_check[0].u_copy_check.u_rule.edge_allowed
       edge at 15.526 ns without reset or a write-back of the context``
   * - delay copy gates without ``~rst_n``
     - ``reset_core``, ``workload``
     - ``workload`` passes
     - ``u_sequencer.u_copy_gate_checks.g_copy_check[0].u_copy_check.u_rule.edge_given
       no edge at 3.293 ns after a cycle with reset or a write-back of the
       context``

The early and late copies fail in both directions. For the registered table
word enable the same word also reports ``no edge at 1816.600 ns``, the edge
that the write needed. The copy without the reset term fails only through the
missing edges, and the open copies only through the extra ones. Where the
bench fails, the run ends at the bench's first failure, so the checks saw only
the cycles before it. On the SRAM copy with the gates open the bench passes,
because an edge with ``ce_in`` low only makes the macro's output unknown, and
the output register has taken the word at that same edge.

The script was also seen to fail on a copy of ``rtl/`` without
``result_stream.sv``, on an RTL folder that does not exist, with a 1 s limit,
with an unknown test name, on a checks file whose summaries read
``held cycles`` (nine unparsed lines) and on one without the ``ctx_ram``
bind (232 summaries). The last two ran from a copy of the project's root.

The checks do not cover the following. They read each gate at its output,
and for the SRAMs at the macro pin as well, so a gated register wired back to
``clk`` or to another gate's clock is not seen. The bench holds ``scan_en`` at
0, so a test enable tied to 0 passes, and shift is left to the scan shift
simulation. The loops are sized by the specification's counts, so a gate of
these kinds beyond them would go unchecked. The queue and FIFO rules are off
in reset, and no rule checks the last cycle of a run. They run on the RTL in
the four-state simulator only. The ten copies are edits made by hand and not
the mutants that sign-off draws.

Scan-mode reset
===============

Sign-off's bench holds ``scan_mode`` at 0, so it never sees the reset
synchronizer bypassed, and the mutants drawn in that bypass survive it (see
`Release 1.2 draw`_). ``tests/scan/scan_reset_tb.sv`` drives the RTL with
``scan_en`` at 0, the AHB port idle and no beats or commands, through a
functional reset, scan mode entered with ``rst_n`` high, a reset in scan mode
(``rst_n`` falls 0.3 of a period after an edge and stays low for eight
cycles) and a second functional reset once ``scan_mode`` is 0 again. It fails
when any of these does not hold:

* both readies are 1 at idle in either mode, and ``m_axis_res_tvalid`` stays
  0 throughout;
* in scan mode all three outputs are 0 in the same cycle as ``rst_n`` falls,
  while in functional mode the readies stay 1 until the second edge;
* the readies return three edges after the release in functional mode, both
  times, and one edge after it in scan mode.

``tools/scan_reset.sh`` runs it once in the four-state simulator and prints
the edge counts. It fails on a missing RTL folder or file, a simulator that
does not start, a run over 600 s, an exit other than 0, any error line in the
log or a missing pass line. ``make scan-reset-check`` runs it on ``rtl/`` or
on the folder that ``SCAN_RESET_RTL`` names, and CI runs it in ``make test``.
A run takes under a second.

On ``rtl/`` it passed with 3, 1 and 3 edges. Each input of the two reset
selects in ``reset_sync`` was then tied to a constant in a copy of ``rtl/``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Copy
     - Result
     - First failure
   * - ``u_port_select``, ``B1`` at 0
     - fails
     - ``scan mode entered, same cycle``: readies 0, 1 expected
   * - ``u_port_select``, ``B1`` at 1
     - fails
     - ``scan mode, rst_n low, same cycle``: readies 1, 0 expected
   * - ``u_port_select``, ``B2`` at 0
     - fails
     - ``scan mode entered, same cycle``: readies 0, 1 expected
   * - ``u_port_select``, ``B2`` at 1
     - passes
     -
   * - ``u_select``, ``B1`` at 0
     - fails
     - ``scan mode idle``: readies 0, 1 expected
   * - ``u_select``, ``B1`` at 1
     - fails
     - ``scan release, before the next edge``: readies 1, 0 expected
   * - ``u_select``, ``B2`` at 0
     - fails
     - ``scan mode idle``: readies 0, 1 expected
   * - ``u_select``, ``B2`` at 1
     - fails
     - ``functional release``: readies 1 after 2 edges, at least 3 expected

The copy with the port select's ``B2`` at 1 is not caught by this test. With
``scan_mode`` held at 1 it gives ``rst_n`` as the good one does. With
``scan_mode`` held at 0 it differs only in the two cycles after ``rst_n``
rises, while the synchronizer's output is still 0, and in those cycles the
output registers are still held at 0 by the core reset, so no port changes.
Both claims were proved for resets of the specified length (see `Reset select
proof`_). The proof also found where the copy does change a port, a change of
``scan_mode`` within two edges of a release, and the `Scan mode changed near a
release`_ test fails on the copy there. The ``A1`` and ``A2`` inputs were not
tied in any copy. The script was also seen to fail on an RTL folder that does
not exist, on a copy without ``sync_bit.sv``, with no simulator on the path and
with a limit of 0.05 s.

Reset select proof
------------------

The proof compares ``reset_sync`` of a copy of the RTL with that of
``rtl/``, from power-up, together with the three output registers that the
port reset gates. ``tests/scan/reset_select_miter.sv`` holds both
synchronizers and one register for each of ``cmd_ready``,
``s_axis_re_tready`` and ``m_axis_res_tvalid``. Each register is cleared by
the core reset and otherwise loads a free input, which stands for any value
the rest of the core can give it. At every instant the two core resets must
be equal, and so must the three outputs as each copy's port reset gates them.

This scope covers every port of ``srs_tracker``. Outside ``reset_sync`` the
two designs are the same, and they see the synchronizer only through the core
reset and the port reset. The port reset drives only the three output gates,
and the rest of the core reads those gates' outputs alone (``cmd_ready`` also
comes back as ``ready_shown``). So while the core resets and the three outputs
agree, both designs pass through the same states and every port agrees. The
script refuses a copy that differs from ``rtl/`` in any other file of
``design.json``, and RTL in which ``port_rst_n`` reaches anything but the three
gates.

``clk``, ``rst_n`` and ``scan_mode`` may change at any instant in the model,
and registers load only at rising ``clk`` edges, so the asynchronous release
and the paths from ``rst_n`` and ``scan_mode`` to the ports are covered between
edges. ``rst_n`` is low from power-up for at least 8 edges, and the outputs are
compared from the second edge on, when both synchronizers hold 0. Before it
each design shows its flops' power-up values. Where the table says so, every
later reset also lasts at least 8 edges, the minimum in :doc:`spec` (section
"Resets"). A run is taken as equal only when PDR proves the assertions for
every depth and a bounded cover search (80 steps) reaches a second reset with
the three outputs at 1 after it, which shows that the assumptions leave such
runs. A difference must come with a trace from power-up.

``make reset-select-proof`` makes the two copies with one input of
``u_port_select`` tied to 1, runs the six proofs below through
``tools/reset_select_proof.sh`` and fails unless each ends as listed. It took
7 s on ``rtl/`` of commit ``889acf8``, at most 2 s a proof.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Copy
     - ``scan_mode``
     - Resets after power-up
     - Result
   * - ``B2`` at 1
     - held at 0
     - at least 8 edges
     - equal, proved
   * - ``B2`` at 1
     - held at 1
     - any length
     - equal, proved
   * - ``B2`` at 1
     - free
     - at least 8 edges
     - differs, in the cycle after the first edge after the release
   * - ``B2`` at 1
     - held at 0
     - any length
     - differs, after a reset of one edge
   * - ``rtl/`` itself
     - free
     - at least 8 edges
     - equal, proved
   * - ``B1`` at 1
     - held at 1
     - any length
     - differs, while ``rst_n`` is low

In the trace with ``scan_mode`` free, ``rst_n`` rises after the power-up
reset, ``scan_mode`` rises before the next edge and falls again just after it.
In scan mode the core reset follows ``rst_n``, so an output register loads 1
at that edge, while the synchronizer's second stage is still 0. Once
``scan_mode`` is 0 again the good select gives the synchronizer's 0, so the
core is back in reset until the second edge and the output is 0, while the
copy passes ``rst_n`` and shows the register's 1 at the port (``registers``
gives the three output registers):

.. code-block:: text

   step  clk  rst_n  scan_mode  stage1  stage2  core_rst_n  registers  port_rst_n  candidate
     14    0      0          0       0       0           0        000           0          0
     15    1      1          0       0       0           0        000           0          1
     16    0      1          1       0       0           1        000           1          1
     17    1      1          0       1       0           0        100           0          1

Reading the select gives the general case, which was not proved beyond the
trace. The copy differs only when ``scan_mode`` is 1 at the first edge after
``rst_n`` rises and falls before the second edge. :doc:`interface` leaves open when ``scan_mode`` may change,
so this is a difference at the ports within the documents, and it is caught
by the test below. A reset shorter than the specified 8 cycles shows the
copy too, which the specification rules out.

The script fails on a missing tool, folder or file, on a proof that ends
other than as expected, undecided or over its limit (``PROOF_TIMEOUT``, 300 s)
included, on a cover that is not reached and on a difference without a trace.
It was seen to fail with the ``B1`` copy in scan mode taken as equal (PDR gave
the trace), with the ``B2`` copy in functional mode taken as different, on a
copy that also changes ``papr_table.sv``, on RTL in which ``accepted`` in
``command_queue`` also reads ``port_rst_n``, on an RTL folder that does not
exist and with no proof tools on the path. The proof covers the RTL only, and
the cell models of ``models/`` stand for the kit's ``AO22x1`` and ``INVx1``.

Scan mode changed near a release
--------------------------------

``tests/scan/scan_exit_tb.sv`` drives the RTL at idle, as the scan-mode reset
test does, through a reset in scan mode followed by a change to functional
mode, and a functional reset followed by a change to scan mode. Each is
repeated with the change 0.3 of a period into each of the first four cycles
after the release, where cycle 0 is the release's own. The bench models the
core reset as :doc:`spec` gives it (from the second edge after ``rst_n`` falls
until the second edge after it rises, or following ``rst_n`` in scan mode).
Both readies must be 1 exactly when the core is out of reset and was out of
reset in the cycle that the last edge ended, and ``m_axis_res_tvalid`` must
stay 0. The ports are checked in the middle of every cycle and 0.1 of a period
after each change of ``rst_n`` or ``scan_mode``, 273 times in all.

``tools/scan_exit.sh`` runs it in the four-state simulator with the same
failure rules as ``tools/scan_reset.sh``, and ``make scan-exit-check`` runs it
on ``rtl/`` or on the folder that ``SCAN_EXIT_RTL`` names. On ``rtl/`` it
passed in under a second. It failed on each of the eight ties of the table in
`Scan-mode reset`_, the ``B2`` tie of ``u_port_select`` at its first check
after the change in cycle 1:

.. code-block:: text

   scan reset, scan mode left in cycle 1 after the release, same cycle, 70.555 ns:
   s_axis_re_tready 1 cmd_ready 1 m_axis_res_tvalid 0, expected 0 0 0

It was also seen to fail on an RTL folder that does not exist, on a copy
without ``papr_table.sv``, with no simulator on the path and with a limit of
0.05 s. CI's ``make test`` does not run it yet.

Low-PAPR table write against a pass setup
=========================================

:doc:`interface` (section "Where requests meet") states what happens when a
table write and a pass setup that reads the same row fall in one cycle. The
write takes effect at the end of its cycle, so a setup in that cycle takes the
old word and a later one the new word. Sign-off's bench writes the table
before its short passes and never brings the two together (case P10 of
:doc:`design_review`), so ``tests/papr/papr_collision_tb.sv`` does it at the
ports and watches the pass sequencer inside.

After power-up the bench writes the whole table over AHB-Lite. Then for each
of the four short lengths (6, 12, 18 and 24, from comb 8 over 4, 8, 12 and 16
resource blocks) it writes the complement into one word of a row that holds
the length's codes, words 0 to 3 in turn, and offers a command for that row 2
to 22 ``clk`` edges after the write's address phase starts. The ``clk`` cycle
in which a write reaches the table depends on where the ``hclk`` edge that
starts it falls in the ``clk`` cycle, so every offset is tried from an edge at
1/6, 1/2 and 5/6 of the cycle, placed by stretching one low phase of ``hclk``.
Once the write is done a second command for the same row follows. That makes
252 tries and 504 commands. Every command names symbol 14, a bad field, so it
is issued as an error at once and frees the pass register for the next. The
pass register loads the codes whenever it is empty and the queue has a head,
whatever the command's status, so an error takes the row as a measurement
does.

The bench keeps its own copy of the table, in which each bus write lands at
the end of the cycle where the table port (``table_write``) writes it. The run
fails when any of these does not hold:

* at each load of the pass register (``setup_load``), the codes loaded
  (``setup_codes``) are those of the command's length in the bench's copy
  before that cycle's write;
* the codes handed to the pass setup at the issue are the same again;
* the table port writes the word and data of the bus write, and every command
  gives a record at the port;
* for each length at least one setup falls in the cycle of the write on the
  same row, and at least one before and one after it.

``tools/papr_collision.sh`` runs it once in the four-state simulator. It fails
on a missing RTL folder or file, a simulator that does not start, a run over
600 s (``PAPR_COLLISION_TIMEOUT``), an exit other than 0, any error line in
the log, a missing pass line, and unless it finds the four summary lines below.
``make papr-collision-check`` runs it on ``rtl/`` or on the folder that
``PAPR_COLLISION_RTL`` names. On ``rtl/`` of commit ``889acf8`` it passed in
under 2 s:

.. list-table::
   :header-rows: 1

   * - Length
     - Word written
     - Setups before the write
     - In its cycle
     - After it
   * - 6
     - 0
     - 24
     - 3
     - 36
   * - 12
     - 1
     - 24
     - 3
     - 36
   * - 18
     - 2
     - 24
     - 3
     - 36
   * - 24
     - 3
     - 24
     - 3
     - 36

Every setup in the cycle of the write came at offset 10, one at each phase.
All 252 later setups took the new word, and the 504 issues and records were
checked. The script runs the bench at its default period of 0.941 ns. By hand
it was also run at 0.7, 0.833 and 1.0 ns, and it met the cycle of the write at
every phase there too.

``tests/papr/write_first_bypass.patch`` is a deliberate fault that passes a
write to the selected row through the table's row multiplexer in its own
cycle, so a setup in that cycle takes the new word. On a copy of ``rtl/`` the
script failed at all 12 setups in the cycle of the write and at their 12
issues, and at no other setup:

.. code-block:: sh

   mkdir -p build/papr_fault
   cp -r rtl build/papr_fault/
   patch -d build/papr_fault -p1 < tests/papr/write_first_bypass.patch
   make papr-collision-check PAPR_COLLISION_RTL=build/papr_fault/rtl PAPR_COLLISION_DIR=build/papr_fault/run

.. code-block:: text

   setup in the cycle of the write (row 18, length 6, offset 10, phase 0, cycle 5905):
   loaded codes 0x000000000a67, 0x000000000598 expected

The script was also seen to fail on an RTL folder that does not exist, on a
copy without ``papr_table.sv``, with no simulator on the path and with a limit
of 0.05 s. A copy of the bench whose offsets stop at 8 failed for all four
lengths, with no setup in the cycle of the write. The codes are followed into
the pass register and the pass, not into the lanes or a record, because the
commands are errors. A table read, which borrows the row multiplexer for a
cycle, is not tried against a setup. CI's ``make test`` does not run the
check yet.

LAST_ERROR test
===============

Version 1.5 adds ``LAST_ERROR`` (see :doc:`interface`, section "Registers")
as a metal-only change of 1.4. Its test is ``last_error_tb`` in
``tests/last_error/``, which the ECO patch adds to the patched copy of the
sources. It was written from the interface document alone, apart from the work
on the change. It drives the ports alone, so it also runs as an extra
bench of the 1.5 and 1.6 sign-off configurations, and
``tools/case_bench.sh last_error`` runs it in the four-state simulator on an
RTL folder or a netlist. It prints ``FIGURE last_error_cases 44`` when its 44
checks pass, which the 1.5 and 1.6 configurations hold as a goal.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - a
     - ``LAST_ERROR`` reads 0 after reset, with wait states (1.4 answers the
       unlisted address with none)
   * - b
     - late, bad-field and bad-symbol records with their aggressor and
       antenna (every aggressor bit and both antennas), bits 31:8 at 0, a
       later error overwriting an earlier one, a good pass leaving it
   * - c
     - a write of all ones and a write of zero each clear it
   * - d
     - the command is swept over a clearing write from 6 cycles before to
       22 after, once against ``COUNT_FIELD`` and once against
       ``LAST_ERROR``; each outcome switches exactly once, and at the same
       offset for both
   * - e
     - a read swept over the same window returns the old or the new value,
       never a mix, and the next read the new value
   * - f
     - ``rst_n`` alone in mid-traffic: accesses during reset and in the first
       ``hclk`` cycle after it get ERROR while ``STATUS`` shows the reset,
       ``LAST_ERROR`` reads 0 afterwards and loads again
   * - g
     - ``hresetn`` alone in mid-traffic: the first access after it is OKAY and
       reads the value held before, and a record issued during it is loaded

The switch of case d is pinned at the offset of ``COUNT_FIELD``'s, since the
interface document gives no cycle of an access in which a write takes
effect, only that the counters and ``LAST_ERROR`` agree. The read switch of
case e is printed, not checked, for the same reason.

.. list-table::
   :header-rows: 1

   * - Design
     - Result of ``make last-error-*``
   * - 1.5 patched RTL, its synthesis, the routed ECO netlist
     - PASS, 44 checks
   * - 1.6 patched RTL, its synthesis, the routed ECO netlist
     - PASS, 44 checks
   * - 1.4 RTL and routed 1.4 netlist
     - FAIL in cases a to g (``make last-error-1v4`` requires that)

Fabric reset tests
==================

Version 1.6 ends an access that ``hresetn`` abandons in the core (see
:doc:`spec`, section "Resets"). Two benches cover it, both added to the
patched copy by the ECO patch.

``fabric_reset_tb`` in ``tests/fabric_reset/`` was written from the
specification and the interface document alone, apart from the work on the
change, and drives the ports of the whole block. ``tools/case_bench.sh
fabric_reset`` runs it. Every access after a reset must complete OKAY within
12 wait states, twice a normal handshake, and return or store its own data.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``held_write_write``, ``held_write_read``
     - a 544-cycle pass on context 9, a read operation on that context (busy
       is checked), a ``CONTEXT_DATA`` write held with wait states, and 30
       ``hclk`` cycles later ``hresetn`` for exactly 4 cycles. In the first
       ``hclk`` cycle after it, a write of 0x4321 to ``GAIN_DELAY_P`` read
       back three times, or two reads of ``GAIN_DELAY_I`` (0x2222)
   * - ``sweep_write_p``, ``sweep_read_i``, ``sweep_write_f``
     - ``hresetn`` of 4 cycles started in each ``hclk`` cycle of a write, a
       read and another write, from the address phase to two cycles past the
       access's normal end. After each, a fresh write and read-back and a
       read of a known register, and the swept register holds its old or new
       value
   * - ``sweep_held``
     - the held ``CONTEXT_DATA`` write with the reset 5, 10, 20, 40 and 80
       cycles into the hold; the staging word is old or new, read back
       through a write and a read operation on another context

The register handshake bench ``handshake_reset_tb`` in
``tests/handshake_reset/`` drives ``ahb_regs`` alone, with a model of
``sync_bit`` whose first flop takes or misses at random a change within 25 ps
of its edge, so that both latencies of each crossing occur. It stretches the
low phase of ``clk`` between trials to move the clocks through 23 phases,
sweeps ``hresetn`` and ``rst_n`` (alone, together, during an ERROR response,
back to back) over each cycle of an access, and checks every access's data
and that every acknowledge the fabric side takes comes from a core access
that started after its request rose. It also measures how late the
acknowledge of an abandoned access falls. It reads the fabric and core state
registers by name for the pairing check, so it is tied to this RTL.
``tools/handshake_reset.sh`` runs it.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - 1.6 patched RTL, ``make fabric-reset-rtl``
     - PASS, 199 checks at 833 ps, 214 at 941 ps with ``hclk`` moved by
       0.8 ns; the first access after the reset took 6 or 7 wait states
   * - 1.6 synthesis and routed ECO netlist, ``make fabric-reset-synth``,
       ``-routed``
     - PASS, 199 checks
   * - 1.5 patched RTL and routed 1.5 netlist, ``make fabric-reset-1v5``
     - FAIL in ``held_write_write``, ``held_write_read`` and ``sweep_held``
       (16 checks): the first access waits 90 to 165 wait states and the
       write is lost, or the read returns 0
   * - 1.6 patched RTL, ``make handshake-reset-rtl``
     - PASS, 1,952 trials at each of 833 and 941 ps with three seeds; the
       latest stale acknowledge fell 5.27 ns (941 ps) before the cycle in
       which the fabric side first looks at it
   * - 1.5 patched RTL, ``make handshake-reset-1v5-rtl``
     - FAIL, 432 checks

Weaknesses of these tests: at 941 ps the fabric reset test reaches two bands
of phase between the clocks (184 to 267 ps and 595 to 801 ps after a ``clk``
edge) at every ``hclk`` offset tried, so the corners are left to the
handshake bench, which runs on the RTL alone. Neither bench starts a transfer
while ``hresetn`` is still low. All runs are without cell delays. Whether an
abandoned write takes effect is not required either way, as the interface
document allows both.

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
* ``scan_mode`` may change at any time, and the ready and valid outputs are 0
  while the core is in reset whichever mode gave the reset. The `Scan mode
  changed near a release`_ test rests on this.
* A register access whose address phase ended before ``rst_n`` fell is
  answered OKAY. A read that crosses ``rst_n`` may return the value before
  the reset or the reset value, because the documents only say that the
  access completes after the reset.

Spare cells of release 1.4
--------------------------

Release 1.4 changes no RTL, so the draw, the coverage and the bench are those
of 1.3, and the release run repeats them. The spares are added in the layout
only, so the checks of the spares work on the final netlist and DEF.

* ``make spare-equiv`` proves the final netlist, with its spares, equal to
  the synthesized netlist of 1.3, register by register with ``scan_en`` at 0.
  Every register and clock gate of 1.3 must pair, and exactly the spare flops
  stay unpaired (``scripts/spare_equiv_report.py`` counts them in the
  netlist). On the release layout it gave EQUIVALENT, 25,154 paired and 128
  spare flops unpaired. On a copy with one AND gate turned into an OR it
  failed.
* Sign-off's equivalence and RTL checks read the final netlist with its spares.
* The layout check and the scan shift run take a spare flop with a tied clock
  as unused and hold it off every chain, and a spare flop with a clock as a
  register that must be on exactly one chain.
* ``scripts/spare_list.py`` (``make views``) fails on a DEF without spares, on
  a spare without its tie and on a spare input off its tie net. It found the
  spare flops' clock pins open in one layout run.

No change made with the spares is simulated here. A metal-only change
brings its own RTL, netlist and checks.

Not checked
===========

* The cycle of an access in which a write or a read of ``LAST_ERROR`` takes
  effect, which the interface document does not give; the `LAST_ERROR test`_
  ties it to the counters' instead.

* The counters' top at 0xFFFFFFFF and the 16-bit wrap of the update count
  take too long to reach in sign-off's runs. The counters' top is checked by
  the `Counter saturation case`_ alone.
* ``CONTEXT_DATA`` after ``rst_n`` alone, since the specification does not
  say whether the snapshot is cleared.
* The scan ports. The bench holds ``scan_en``, ``scan_mode`` and ``scan_in``
  at 0 and does not look at ``scan_out``, which is low in the RTL and carries
  the ends of the stitched chains in a routed netlist. The scan ports are
  checked by the scan shift simulation of the routed netlist
  (``tools/scan_shift.sh`` with ``scripts/scan_chains.py``) and the reset in
  scan mode by the `Scan-mode reset`_ test, not by this bench.
* The ``hresetn`` sweep covers twelve cycles of one access. The phase of
  ``hclk`` against ``clk`` is not swept beyond its natural drift.
* The ``rst_n`` sweep puts one access at each position, a table write at
  even positions and a read at odd ones, so each kind of access meets only
  every second ``clk`` cycle of the handshake.
* The bench's own passes use zero REs only. The tap arithmetic is checked
  through the cases alone.
* A delay of one cycle in the pass issue, as mutant 91 causes, cannot be
  seen, because the documents give no cycle-exact timing for passes and
  records.
* The ports the bench drives follow the rules by construction. They are not
  checked.
* The clock gate checks run in the four-state simulator only, and on the
  RTL only. They hold the bank, tap and update gates shut, but not the
  lanes' gates, the update's hand-off and snapshot gates or the context
  RAM's gate, for which the specification gives no closing rule. They do not
  check that a gate opens when it must, which is left to the bench's record
  comparison.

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
