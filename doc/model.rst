=============================================
srs_tracker: reference model and test vectors
=============================================

The reference model computes, to the bit, what ``srs_tracker`` shows at its
ports. It follows the arithmetic and the capture rules of :doc:`spec` and the
fields of :doc:`interface`. It works on transactions, not cycles. It takes
the register writes, the ingress beats and the commands together with the
beat at which each command is offered, and it returns the result records in
command order and the final contexts. It needs only Python 3 and its standard
library.

What the model contains
=======================

``model/srs_model.py`` has one function for each step of the block, so that a
unit test can call it alone:

* the sine and cosine table (``cos_sin``) and the sequence parameters
  (``zc_prime``, ``zc_root``, ``reciprocal``)
* the derotation phase of every RE for every sequence length
  (``derotation_phases``), and the same phases formed by stepping residues as
  the lanes do (``lane_stepped_phases``)
* the lane product, and the tap rotation and accumulation of a pass at any
  lane count (``lane_product``, ``pass_taps``)
* the update before the context read (``Measurement``), which holds the
  normalization, powers, discriminator, CORDIC, RSRP and window samples
* the loop update (``update_context``), the context word (``Context``) and the
  records (``measurement_record``, ``error_record``)
* the capture, the command queue, the contexts and the registers
  (``Tracker``, driven by ``run_stimulus``)
* the enumeration of the RE buffer's bank mapping (``bank_map_check``)

Timing is not modelled. Stalls, back-pressure and the update latency are left
to the testbench, and the counters are not written to the vectors.

Rules the model adds
--------------------

Where the specification is silent, the model makes the choices below, and the
RTL must make the same ones.

* A command that breaks a field rule and is also late gets code 2.
* ``KP``, ``KI`` and ``KF`` are unsigned.
* An error record marks its context in command order. When the error is
  issued while an earlier update of the same context is still in flight, the
  write-back of that update must not clear the new mark. The errors case has
  this order.
* An antenna's symbol takes its number from its first beat. ``tuser`` on the
  later beats of the symbol is not looked at.
* "Starts another symbol first" means that, after a capture has started on
  one antenna, the other antenna begins a symbol with a different number.
* The discriminator is clamped exactly when ``den > 0`` and ``|num| = den``.

The model refuses a stimulus that the block cannot finish. This happens when
``tuser`` carries symbol 14 or 15, or when more than 32 commands wait for
their symbols. A good command whose symbol never arrives holds back every
later command, so the sequencer must send commands in the order of their
symbols. Such a command
also arises when a command sent before the first beat after reset names the
symbol already in flight. The generator fails when any command is left
without a record.

Running
=======

.. code-block:: sh

   python3 model/gen_cases.py [--lanes N] [--out DIR] [CASE ...]
   python3 model/check_model.py [--lanes N] [--cases DIR]

The generator writes every case to ``tests/cases`` in a few seconds, from fixed
seeds. It also checks that each case exercises what its description says.
The vectors depend on the lane count, so they must be generated again when
``LANES`` changes. ``check_model.py`` exits with 1 when any check fails. Each
check also runs on a bad input that it must reject. The results below are
from ``check_model.py`` at four lanes on the committed vectors.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bank mapping, every start subcarrier, comb and lane count from 3 to 6
     - skewed mapping: no conflict. Plain ``w mod 8`` (bad input): 6,488
       conflicting cycles, all at comb 8 with 5 or 6 lanes
   * - correlation loss of the lane phase against the ideal sequence, all 60
       (u, v) at M = 1,632, sine table included, limit 0.1 dB
     - exact residues: worst 0.0002 dB, median 0.0001 dB. A 16-bit phase
       stepped by each lane (bad input): worst 6.46 dB (u = 13, v = 1),
       median 1.46 dB
   * - figures of TS 38.211 sections 5.2.2.1 and 6.4.1.4.2: N_ZC of 8
       lengths, q of 8 (u, v, N_ZC) and n_cs_max typed in, and q of every
       (u, v) at all 131 lengths from 36 against the rational formula
     - all agree. ``floor(qbar) + v`` (bad input) differs in 3,825 cases.
       Length 30 is within 0.484 LSB of its formula
   * - lane stepping against the per-RE formula, 120 passes at each lane
       count from 3 to 6
     - no difference. The wrong group in the lanes (bad input) differs in 23
   * - coherent full-scale comb-2 pass (the fullscale case)
     - largest component 57,457,915, which is 0.428 of 2^27, no wrap. With
       11-bit rounding before the accumulator (bad input) it wraps
   * - each case read back from its files and run again
     - all eight match. One flipped RE bit in the rows case is detected

The full-scale pass cannot come closer to the range than 0.43, because I and
Q of a lane product saturate separately. The tap magnitude reaches 2^25.8.

Test vectors
============

Every file begins with the line
``# generated by model/gen_cases.py --lanes 3; do not edit``, and readers skip
lines that start with ``#``. Hex is lower case without a prefix. Every case
starts right after a reset, so its ingress begins with a partial symbol on
each antenna, ending with ``tlast``, which the block drops.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Meaning
   * - ``info.txt``
     - ``key value``
     - ``lanes``, ``beats``, ``commands``, ``records`` and a one-line
       ``description``
   * - ``config.txt``
     - address (3 hex), data (8 hex)
     - register writes after reset, before any traffic. After a write to
       ``CONTEXT_COMMAND`` the reader polls ``CONTEXT_STATUS`` until bit 0
       is clear
   * - ``ingress.txt``
     - ``tuser`` (2 hex), ``tlast``, ``tdata`` (32 hex)
     - one beat per line, in offer order
   * - ``commands.txt``
     - beat (decimal), command (16 hex)
     - offered once exactly that many beats have been accepted. No further
       beat is offered until the command is accepted, and commands with the
       same beat go in file order
   * - ``results.txt``
     - ``tlast``, ``tdata`` (16 hex)
     - every result beat, in order
   * - ``contexts.txt``
     - context (decimal), valid, word (64 hex)
     - context reads after the last record, in the context case only. The
       word is ``CONTEXT_DATA`` 7 to 0 read as one number, and zero when not
       valid
   * - ``taps.txt``
     - command index (decimal), then the real and imaginary parts of taps 0
       to 3 (28 bits, 7 hex each)
     - the taps of every pass, for a testbench that checks the tap hand-off

The records alone hide low-order errors in the lanes. Normalization shifts
the taps of a long pass right by about 8 bits, so an error of a few LSB in
one lane product seldom reaches a record. ``taps.txt`` closes that gap for
a testbench that reads the taps. The ``small`` case closes it at the ports,
because its taps need no shift beyond 1.

Cases
=====

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Records
     - What it exercises
   * - workload
     - 4,972
     - 48
     - three back-to-back symbols of 16 comb-2 passes over 272 RBs, eight
       aggressors on two antennas with varied u, v and n_cs, each with its
       own delay, drift and Doppler, plus noise. Each loop restarts near its
       true delay. The commands of a symbol are offered at its first beat,
       so they queue behind the passes of the previous symbol
   * - lengths
     - 6,586
     - 40
     - lengths 6 to 36 at comb 8, 12, 24 and 36 at comb 4, 24 at comb 2, and
       long lengths from 42 to 1,632 at every comb, with ``b0 + B = 273``,
       v = 1, n_cs up to n_cs_max - 1, restart delays up to 20 samples, six
       6-RE passes back to back and two pairs of passes on one context. The
       antennas' beats interleave in random runs, and the symbol number wraps
       from 111 to 0
   * - errors
     - 15,416
     - 37
     - every bad-field rule, a late command, one late and with a bad field,
       the current symbol eight slots on, commands four or more slots ahead
       and one symbol behind, an early command for the next slot (accepted),
       a short, a long and a skipped symbol, a capture that waits for five
       long passes, and an error that marks a context in flight, whose next
       update holds its Doppler
   * - fullscale
     - 1,662
     - 4
     - the coherent comb-2 pass of 1,632 REs above, and REs at the 16-bit
       rails, including -32768 in both I and Q, that saturate the lane
       products
   * - rows
     - 3,356
     - 12
     - two symbols of different data captured into the same rows, with the
       same six commands covering every word of both antennas
   * - loop
     - 16,426
     - 19
     - two aggressors over ten symbols across a slot boundary, with delay
       drift and Doppler, one skipped occasion followed by an irregular one,
       and one restart (``KP`` = 2048, ``KI`` = 64)
   * - context
     - 4,932
     - 13
     - three symbols of updates with changed gains and smoothing, two contexts
       written by firmware (one then updated), an error-only context, and
       the read-back of every context touched and of one never touched
   * - small
     - 3,318
     - 22
     - two symbols of REs with noise of 40 LSB and aggressors of 6 to 12 LSB,
       with 11 passes each at comb 2, 4 and 8, short (18 and 24 REs) and long
       (96 to 1,632 REs). The taps stay small enough that the normalization
       shift is 0 or 1, so every tap bit reaches the window, RSRP,
       discriminator and delay. Context 0 starts without a restart, from the
       delay copy that ``rst_n`` clears. The second symbol updates every
       context without a restart

Low-PAPR rows
=============

No row of TS 38.211 Tables 5.2.2.2-1 to 5.2.2.2-4 is typed in. The lengths
case loads groups 0, 4, 9, 17, 23 and 29 with seeded random codes, and the
small case loads groups 3, 8, 14 and 27. No other case uses a length of 24 or
less. The comparison against the RTL does
not depend on the codes being the standard's. Firmware must load the
standard's tables.

Not covered
===========

The vectors cannot offer a command in the same cycle as the first beat of
its symbol, because the ingress source waits for each command. A command
exactly 55 symbols ahead is not offered, because its symbol would need 55
symbols of stimulus. Resets in mid-traffic, context operations during
traffic and result back-pressure are left to the testbench.
