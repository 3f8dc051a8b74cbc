=====================================================
srs_tracker: cross-link SRS timing and Doppler tracker
=====================================================

``srs_tracker`` follows the sounding reference signals (SRS) of nearby
handsets so that modem firmware can report cross-link interference. It
captures one OFDM symbol of resource elements (REs) for two antennas, runs one
correlation pass for each occasion command, and updates a delay loop and a
Doppler loop for the commanded aggressor and antenna from the four delay taps
of that pass. Every command ends in exactly one result record.

The block is one flat ASAP7 hard macro with nine SRAM macros. From version
1.3 one layout serves two speed grades, 1.2 GHz and 1.0625 GHz, both closed
at the slow corner (SS, 0.63 V, 100 C). The first estimate was
about 50,000 standard cells. The RTL synthesizes to 105,601 logic cells at
three lanes, and the planned size was corrected at trial synthesis to about
106,000, with a ceiling of twice that. The estimate left out the inverter
that each ASAP7 flop needs on its output, the firmware-written low-PAPR table
and the 32-entry command queue, which are held in registers, and the nine or
so operations in flight in the loop update with their context fields (see
the trial synthesis record in runs/). The ports, registers, command word and records are in
:doc:`interface`. This document gives the function, the arithmetic to the
bit, the pipeline, the floorplan and the clock and power plans.

.. contents::
   :local:
   :depth: 1

Operation
=========

The demodulator streams four REs per beat on the ingress port. The layer-1
sequencer sends one occasion command for each aggressor and antenna that
sounds in a symbol, and it must send the command before the first beat of
that symbol. The block captures a symbol only when a queued command names it.
Beats of other symbols are accepted and dropped.

Once both antennas of the symbol have been captured, the block issues one pass
for each command of the batch, back to back unless the passes are short (see
`Pipeline`_). A pass reads the REs of the commanded comb from the RE buffer,
``LANES`` REs per cycle, derotates each by the conjugate base sequence and the
tracked delay, sums the lanes and accumulates the sum into four delay taps.
At the end of a pass the taps go to the loop update, which reads the
aggressor's context from the context RAM, runs the loops and writes the
context back 17 cycles after the read. The update also writes a two-beat
result record to the result stream.

Commands, passes, updates and records all keep the command order. A command
that cannot be served (bad fields, a symbol that has already started, a
symbol of the wrong length) still takes its place in that order, as an error
record.

Status counters
---------------

Six 32-bit counters count events for firmware: late commands, commands with
bad fields, bad symbols, ingress stall cycles, passes and dropped beats. Each
steps by one in a cycle with its event. From version 1.1 a counter that has
reached 0xFFFFFFFF holds there until firmware writes it, because firmware
reads them seconds apart and ``COUNT_STALL``, which counts core cycles,
reaches the top after about 4 s at 1.0625 GHz. A write clears the counter,
and an event in the cycle of the write is lost. In version 1.0 the counters
wrap from 0xFFFFFFFF to 0. The addresses are in :doc:`interface`.

Last error register
-------------------

The counters tell firmware how many commands were rejected, not which.
From version 1.5 ``LAST_ERROR`` holds the code, aggressor and antenna of the
last error record, so that firmware can find the command without the
measurement DSP. The pass sequencer keeps it beside its issue logic, since
the issue is one of the latest signals of the core. It loads as a record
issues and clears on a write, and a record that issues in the write's cycle
is kept. Version 1.5 adds it as a metal-only change of 1.4, from the spare
cells (see the run record of 1.5).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period in the SDC
     - Uncertainty (setup, hold)
   * - core, 1.2 GHz grade
     - ``clk``
     - 1.2 GHz
     - 833 ps
     - 28 ps, 8 ps
   * - core, 1.0625 GHz grade
     - ``clk``
     - 1.0625 GHz
     - 941 ps
     - 28 ps, 8 ps
   * - fabric (AHB-Lite)
     - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 2500 ps
     - 75 ps, 8 ps
   * - scan shift, both ports
     - ``clk``, ``hclk``
     - 100 MHz
     - 10000 ps
     - as above

The SDC is in ps and fF, as the ASAP7 libraries are. The functional SDC
takes the core period of the 1.2 GHz grade unless ``CORE_PERIOD_PS`` is set
in the environment, and each core port keeps the share of the period that it
has at 941 ps, rounded up to the picosecond (see `Speed grades`_). There are
two timing modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1
and both clocks run at 100 MHz.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``hresetn`` resets the AHB-Lite
(``hclk``) domain. Both are active low.

``rst_n`` is asynchronous to ``clk``. It is taken through a two-flop
synchronizer for both its falling and its rising edge, so every core register
sees the reset as an ordinary synchronous input, timed like any other path.
The core is in reset from the second rising edge of ``clk`` after ``rst_n``
falls until the second rising edge after it rises. The ready and valid
outputs of the core ports (``s_axis_re_tready``, ``cmd_ready``,
``m_axis_res_tvalid``) are registered and forced low by the synchronized
reset, so they change only on clock edges. From version 1.2 they take that
reset from a copy of the synchronizer's output select of their own, so that
their path to the port does not pass the core reset's buffer tree. A beat or
command accepted in the
two cycles before the core reset takes effect is part of the block's state and
is cleared with it.

``hresetn`` must be asserted and released synchronously to ``hclk`` by the
system's reset controller, as AHB-Lite systems usually provide it. It is timed
to the ``hclk`` registers with the AHB-Lite input delay of 1.1 ns, and every
``hclk`` register uses it as a synchronous reset.

In ``scan_mode`` the synchronizer is bypassed and the core reset follows
``rst_n`` directly. The ready and valid outputs' copy is bypassed the same way,
so in scan mode these outputs fall as soon as ``rst_n`` falls, between clock
edges, and the readies return one edge after ``rst_n`` rises, against three
edges in functional mode. The synchronizer flops are not in a scan chain.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - core state: queue, capture, passes, taps, update pipeline, result
       FIFO, in-flight marks, context valid and mark flags, delay copies,
       counters, gains and smoothing shifts (to their reset values), the
       core side of the register handshake
     - the RE buffer and context RAM contents (unused until written again),
       the low-PAPR table, the whole ``hclk`` domain
   * - ``hresetn`` alone
     - 4 cycles of ``hclk``
     - the AHB-Lite interface and the ``hclk`` side of the register
       handshake; a transfer in its data phase is abandoned, and the core
       drops its write if it has not made it yet
     - the whole core, including configuration and a context operation in
       progress
   * - both
     - both of the above
     - everything above
     - memory contents and the low-PAPR table

The minimum length of ``rst_n`` covers two cycles of synchronizer, one cycle
for the synchronous clear, and the four-phase register handshake, which needs
the request to pass its synchronizer on ``clk`` and the acknowledge its
synchronizer on ``hclk`` before a new request may start. While the core is in
reset, the AHB-Lite side answers every access to a core register with an
ERROR response (see :doc:`interface`), so no transfer is accepted by logic in
reset. An access that was already handed to the core when ``rst_n`` fell
completes after the core leaves reset.

``hresetn`` drops the request of the access that it abandons. The core ends
that access as soon as it sees the request fall. A write that it has not made
by then, such as a ``CONTEXT_DATA`` write held by a busy context operation, is
dropped, and any acknowledge of the access has fallen within six ``clk``
cycles of the first ``hclk`` edge of the reset. The minimum length of
``hresetn``, 10 ns, covers this, so the first access after the reset makes
its own handshake and waits no longer than any other access.

Number formats
==============

All arithmetic is two's complement. ``x >>> s`` is an arithmetic shift right,
so it rounds toward minus infinity. ``wrap16(x)`` is ``x`` modulo 2^16 read as
a signed 16-bit value. ``satN(x)`` clamps ``x`` to the range of an N-bit signed
value.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - RE
     - I and Q, 16-bit signed each
   * - phase
     - 16-bit unsigned fraction of a turn (65536 = one turn)
   * - sine, cosine
     - 12-bit signed, amplitude 2047
   * - lane product
     - 18-bit signed, rounded half to even, saturated
   * - lane sum
     - 21-bit signed
   * - tap accumulator
     - 28-bit signed, wraps modulo 2^28
   * - delay
     - 20-bit signed, in 1/1024 sample (one sample is 1/4096 of the symbol)
   * - Doppler
     - 16-bit signed, phase advance per occasion in 1/65536 turn

Sine and cosine table
---------------------

The quarter-wave table has 257 entries,
``Q(j) = floor(2047 * sin(2 * pi * j / 1024) + 0.5)`` for ``j`` from 0 to 256.
A phase ``p`` selects index ``i = ((p + 32) >> 6) mod 1024``. With
``h = i >> 8`` and ``j = i mod 256``, the sine ``S(i)`` is ``Q(j)``,
``Q(256 - j)``, ``-Q(j)`` or ``-Q(256 - j)`` for ``h`` of 0, 1, 2 or 3, and the
cosine is ``C(i) = S((i + 256) mod 1024)``. The rounding of the phase to 1024
steps costs at most 0.18 degrees.

Passes
======

A command names the comb ``K`` (2, 4 or 8), comb offset ``o``, first resource
block ``b0`` and number of resource blocks ``B``. The pass covers
``M = 12 * B / K`` REs. RE ``n`` (0 to ``M - 1``) lies on subcarrier
``k(n) = 12 * b0 + o + K * n``, from 0 to 3275.

Lane ``j`` (0 to ``LANES - 1``) takes RE ``n = c * LANES + j`` in issue cycle
``c``. A pass lasts ``max(2, ceil(M / LANES))`` issue cycles. In the last
cycle lanes whose ``n`` reaches ``M`` are inactive and contribute zero.
``LANES`` is 3, so a comb-2 pass over 272 resource blocks is 1,632 REs in 544
cycles (408 at four lanes).

Derotation phase
----------------

Each RE is multiplied by ``exp(j * 2 * pi * phi(n) / 65536)``, where the 16-bit
phase is ``phi(n) = (beta(n) + gamma(n) + rho(n)) mod 65536``. The three terms
undo the base sequence, undo the cyclic shift and add the tracked delay ramp.
The base sequence ``r(n) = exp(j * alpha * n) * rbar(n)`` is the one of TS 38.211,
section 5.2.2, so ``beta`` and ``gamma`` are phases of its conjugate.

**Base sequence, lengths 6, 12, 18 and 24.** TS 38.211 section 5.2.2.2
defines ``rbar(n) = exp(j * pi * varphi(n) / 4)`` with ``varphi`` in
{-3, -1, 1, 3} from a table for each group ``u``. The block holds these tables
in its low-PAPR table, written by firmware, as 2-bit codes
``c = (varphi + 3) / 2`` (see :doc:`interface`). Then
``beta(n) = (-(2 * c(n) - 3) * 8192) mod 65536``.

**Base sequence, length 30 and lengths of 36 and more.** Both are carried as
an exact integer residue ``e(n) = q * m * (m + 1) mod 2N``, with
``rbar(n) = exp(-j * pi * e(n) / N)``.

* Length 30: ``N = 31``, ``q = u + 1`` and ``m = n + 1``, which is the formula
  of TS 38.211 section 5.2.2.2 for this length.
* Length 36 and more: ``N`` is the largest prime below ``M`` and ``m = n``. The
  Zadoff-Chu root is ``q = floor((2 * N * (u + 1) + 31) / 62) + v * s``, where
  ``s`` is +1 when ``floor(2 * N * (u + 1) / 31)`` is even and -1 when it is odd.
  This is ``floor(qbar + 1/2) + v * (-1)^floor(2 * qbar)`` with
  ``qbar = N * (u + 1) / 31``.

Because ``N`` is odd, ``q * m * (m + 1)`` modulo ``2N`` has period ``N`` in
``m``, so the cyclic extension of the Zadoff-Chu sequence needs no special
case. The phase is formed with one multiplication by a reciprocal,
``R = floor((2^32 + N) / (2 * N))``, as
``beta(n) = ((e(n) * R + 32768) >> 16) mod 65536``.

A lane steps its residue without multiplying. With ``D = q * (2 * m * L + L^2 + L)``
and ``E = 2 * q * L^2``, all modulo ``2N``, a step of ``m`` by ``L = LANES`` is
``e += D`` and ``D += E``, each followed by one conditional subtraction of ``2N``.
Stepping a 16-bit phase instead would drift by up to half a turn over 1,632
REs, which loses up to 6.5 dB of correlation.

**Cyclic shift.** ``n_cs_max`` is 8, 12 or 6 for comb 2, 4 or 8. The shift is
carried exactly as ``a(n) = n_cs * n mod n_cs_max``, and
``gamma(n) = (-floor((2 * a(n) * 65536 + n_cs_max) / (2 * n_cs_max))) mod 65536``.

**Delay ramp.** With the tracked delay ``tau`` (20-bit signed, 1/1024 sample)
and a 4096-point symbol, the ramp is ``k * tau / 2^22`` turns, so
``rho(n) = ((k(n) * tau + 32) >>> 6) mod 65536``. The product ``k * tau`` is
exact; a lane steps it by ``K * L * tau``.

Lane product
------------

With ``I`` and ``Q`` the RE, ``C`` and ``S`` the cosine and sine of ``phi(n)``:

* ``zr = I * C - Q * S`` and ``zi = I * S + Q * C``, exact (29 bits);
* each is rounded half to even by 9 bits: ``t = x >>> 9``, ``r = x mod 512``,
  and ``t`` is incremented when ``r > 256``, or when ``r = 256`` and ``t`` is odd;
* each is then saturated to 18 bits, [-131072, 131071].

A full-scale RE reaches the rail, since ``2^15 * sqrt(2) * 2047 / 512`` is
about 2^17.5.

Lane sum and taps
-----------------

The lane sum of a cycle is the sum of the active lanes' products, 21 bits
signed for up to six lanes.

The four taps lie at ``d_t = (2t - 3) / 8`` sample around the tracked delay,
that is -3/8, -1/8, +1/8 and +3/8 for ``t`` from 0 to 3. A tap rotates the lane
sum by the phase of its offset at the centre subcarrier of the cycle.
With ``K2 = 2 * k(c * L) + K * (L - 1)``, twice that centre, the tap phase is
``psi_t = (K2 * (2t - 3)) mod 65536``. With ``C`` and ``S`` from the table for
``psi_t`` and the lane sum ``(sr, si)``:

* ``ar = sr * C - si * S`` and ``ai = sr * S + si * C``, exact;
* each is rounded by 13 bits, ``(x + 4096) >>> 13``, that is by the sine's own
  scaling and 2 bits more;
* the tap adds them to its accumulator, modulo 2^28.

Accumulators start from zero with each pass. A coherent full-scale comb-2
pass adds 1,632 products of up to 2^17 * sqrt(2) each, divided by 4, about
2^26.2 whatever the lane count, inside the 28-bit range. Because I and Q
saturate separately, one component reaches at most about 0.43 of the range
(the model's full-scale check). An RE ``y(k) = h * r(n) * exp(-j * 2 * pi * k * tau_true / 4096)``
produces its peak in the tap whose ``d_t`` is nearest ``tau_true - tau``.

Loop update
===========

The update takes the four taps ``T_t`` of a pass, the command and the delay
``tau0`` that the lanes used. The context RAM holds one 256-bit word for each
context, and the context index is ``2 * aggressor + antenna``.

Before the context read
-----------------------

1. Normalization. ``s`` is the smallest value from 0 to 12 for which every one
   of the eight components ``T_t >>> s`` lies in [-32768, 32767]. Then
   ``a_t = re(T_t) >>> s`` and ``b_t = im(T_t) >>> s``.
2. Powers. ``p_t = a_t^2 + b_t^2``. Early power is ``E = p0 + p1`` and late
   power ``L = p2 + p3``.
3. Early-late discriminator. With ``num = L - E`` and ``den = L + E``,
   ``delta`` is 0 when ``den = 0``. Otherwise
   ``qd = min(32767, floor(|num| * 32768 / den))`` and ``delta`` is ``qd`` with
   the sign of ``num``. A positive ``delta`` means the signal is later than the
   tracked delay.
4. Prompt. ``P = (a1 + a2, b1 + b2)``, 17 bits signed each, and its angle
   ``ang`` from the CORDIC below.
5. RSRP sample. ``rx = ((Pr^2 + Pi^2) << 2s) >> 10``, 48 bits unsigned.
6. Window sample. With ``pm = max(p_t)`` and ``w`` the bit length of ``pm``,
   ``w_t = (p_t << 8) >> w`` (0 to 255), or 0 for every tap when ``pm = 0``.

**CORDIC.** If ``P = (0, 0)``, ``ang = 0``. Otherwise, if ``Pr < 0`` then
``X = -Pr``, ``Y = -Pi`` and ``z = 32768``, else ``X = Pr``, ``Y = Pi`` and
``z = 0``. Then ``X`` and ``Y`` are shifted left by 2 (22 bits signed) and
fourteen iterations run, ``i`` from 0 to 13: when ``Y >= 0``,
``X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A_i``, otherwise
``X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A_i``, all from the old values.
``A_i = floor(65536 * atan(2^-i) / (2 * pi) + 0.5)``, and
``ang = z mod 65536``.

After the context read
----------------------

A context is fresh when the command has its restart flag set, or when the
context has not been written since ``rst_n`` (its valid flag is clear). A
fresh context counts as all zeros. The gains ``KP``, ``KI``, ``KF`` and the
smoothing shifts ``aw``, ``ar`` come from registers.

* Delay loop, second order:
  ``I' = sat28(I + ((delta * KI) >>> 8))`` and
  ``tau' = sat20(tau0 + ((delta * KP) >>> 16) + (I' >>> 10))``.
  The integrator ``I`` is in 2^-20 sample.
* Frequency loop, first order: ``dphi = wrap16(ang - last_angle)`` and
  ``ef = wrap16(dphi - f)``. When the context is fresh ``f' = 0``. When the
  context's mark is set, or the command has its irregular flag, ``f' = f``.
  Otherwise ``f' = sat16(f + ((ef * KF) >>> 8))``.
* Window: ``W_t' = W_t + (((w_t << 4) - W_t) >>> aw)``, or ``w_t << 4`` when fresh.
* RSRP: ``S' = S + ((rx - S) >>> ar)``, or ``rx`` when fresh.
* ``count' = count + 1`` modulo 2^16, or 1 when fresh; the last prompt becomes
  ``P`` and ``ang``; the valid flag is set and the mark cleared.

The mark of a context is set by every error record that names it, because a
rejected occasion leaves a gap that the phase discriminator cannot see. The
irregular flag does the same for a gap that firmware knows of, for example an
occasion removed by dynamic TDD. A marked update keeps its Doppler and stores
its prompt, so the next update measures one true interval again.

Context word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - delay ``tau``
   * - 35:20
     - Doppler ``f``
   * - 63:36
     - delay integrator ``I``
   * - 80:64
     - last prompt, I
   * - 97:81
     - last prompt, Q
   * - 113:98
     - last prompt angle
   * - 161:114
     - window ``W_0`` to ``W_3``, 12 bits each, ``W_0`` lowest
   * - 209:162
     - RSRP ``S``
   * - 225:210
     - update count
   * - 255:226
     - zero

The valid and mark flags of the 64 contexts, and a copy of each context's
delay, are held in registers beside the RAM. They are cleared by ``rst_n``,
while the RAM is not.

Context pipeline
----------------

The single-port context RAM alternates between a read slot (even cycles) and
a write slot (odd cycles). An update reads its context in a read slot and
writes it back in the write slot 17 cycles later, with no stall in between.
The latency is fixed, so the 20-cycle limit holds with 3 cycles to spare.
The 17 cycles hold the RAM access and output register, the multiplications by
the gains, the saturating sums and the record formatting.

A context is in flight from the cycle its pass is issued until its
write-back. At issue the pass takes its delay ``tau0`` from the delay copy,
or the restart delay, sign-extended, when the command has its restart flag. A
pass for a context in flight is not issued until the write-back, so a pass
never starts from a delay that an earlier update is about to change. Without
this rule, two passes on one context in consecutive symbols would both correct
the same error, doubling the loop gain.

Firmware reads and writes whole contexts through the registers. A context
read or write is an operation in a read slot, under the same in-flight rule,
and it also marks its context in flight until it completes. A read copies the
word into a snapshot register and a write commits a staging register in one
write slot, so neither tears against an update. When a context operation and
a pass name the same context, one completes before the other starts, and
either order may occur.

Capture and the command queue
=============================

The queue holds 32 commands. Each command is checked when it is accepted:

* bad fields give an error record with code 2 (see :doc:`interface`);
* a command whose symbol has already started gives an error record with code 1.

Symbols are compared by their number in an eight-slot window,
``sn = 14 * slot + symbol`` (0 to 111). With ``now`` the symbol of the most
recent first beat on either antenna, a command's symbol is in the future when
``(sn_cmd - sn_now) mod 112`` lies from 1 to 55, that is less than four slots
ahead. Any other value, including 0, means the symbol has started or is too
far away to tell from a late command, and the command is rejected. A command
accepted in the same cycle as the first beat of its symbol is late. Before the
first beat after ``rst_n``, every command with good fields is in the future.

When a capture starts, every queued command that names the captured symbol
and has not been rejected is tied to it. The capture target is the symbol
named by the oldest queued command that is neither rejected nor tied. At the
first beat of the target (either antenna), capture starts if the buffer is
free. Otherwise the capture waits until the last pass has read its last word.
``s_axis_re_tready`` is low during the wait, apart from single cycles, every
second cycle, until the ingress pipeline has taken one more beat, and each
cycle in which it is low is counted. The buffer is free when no queued
command is tied to it and no pass is reading.

A queued command that is not tied becomes late as soon as the first beat of a
symbol passes against which its own symbol is no longer in the future, for
example when its symbol goes by while an older command is the target. It is
then rejected like a command that arrived late, so it is never captured eight
slots later. The sequencer must therefore send commands in symbol order.

Each antenna's symbol begins at the beat after that antenna's ``tlast``. Beat
``w`` (0 to 818) of antenna ``a`` holds subcarriers ``4w`` to ``4w + 3`` and is
written to bank ``(w + floor(w / 8)) mod 8``, row ``128 * a + floor(w / 8)``.
The capture ends when both antennas have ended the target symbol. The symbol
is bad if either antenna ends it with ``tlast`` on a beat other than 818, has
no ``tlast`` on beat 818 (later beats are dropped until ``tlast``), or starts
another symbol first. Every command of a bad symbol's batch gets an error
record with code 3 in place of its pass, and each bad symbol is counted once.

The two antennas need not start their symbols together, and captures work
with them offset by less than a symbol. The exception is a target whose first
beat comes on one antenna while the other antenna is still in the symbol being
captured. That beat makes the target's commands late, so the target is
dropped on both antennas and its commands are rejected with code 1.

After ``rst_n`` the block cannot know where the symbol in flight began. Each
antenna therefore drops its beats until its first ``tlast``, and the symbol of
the first beat seen becomes ``now``, so commands for it are rejected as late.
A command for that symbol accepted before its first beat (held valid through
the reset, say) becomes late at the first beat of the next symbol.

Bank mapping
------------

The skewed mapping puts any ``L <= 6`` REs of one cycle, at comb 2, 4 or 8 and
any offset, in different words of different banks, or in the same word. A
cycle reads each bank at most once. The L REs of a cycle span at most
``5 * 8 + 1 = 41`` subcarriers, eleven consecutive words. Two words of one bank
within eleven consecutive words would need ``w2 - w1 + floor(w2 / 8) - floor(w1 / 8)``
to be a multiple of 8 with ``1 <= w2 - w1 <= 10``, and the model checks every
start subcarrier, comb, offset and lane count from 3 to 6 by enumeration
(``bank_map_check`` in the model). A plain ``w mod 8`` mapping fails at comb 8 with
five or six lanes, where REs 8 subcarriers apart in words ``w`` and ``w + 8`` fall
into one bank.

Pipeline
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - bank address register
     - 1
   * - SRAM read into the register at the bank's pins
     - 1
   * - transport of the 1,024-bit read bus to the centre
     - 1
   * - gather: bank select, then RE select
     - 2
   * - lane: sine and cosine, Booth partial products, carry-save sum,
       final adder, rounding and saturation
     - 6
   * - lane sum, carry-save then final adder
     - 2
   * - tap fan-out register
     - 1
   * - tap rotation and accumulation
     - 3
   * - hand-off, normalization, powers, divider and CORDIC
     - about 22
   * - context read to write-back
     - 17

The next pass is set up while the current one runs, and the setup takes a
few cycles of its own. A pass issues at the earliest about 6 cycles after the
previous one for the lengths of the low-PAPR table (6 to 24 REs) and 15 or 16
cycles for lengths of 30 and more, so only passes longer than that issue back
to back. A pass occupies at least two issue cycles, so taps reach the update
at most every second cycle, which is the rate of the read slots. A pass or
error is issued only with a free record slot in the result FIFO (eight
records), so output back-pressure never stalls the update pipeline.

At three lanes, 16 comb-2 passes over 272 resource blocks take 8,704 issue
cycles plus the pipeline and update, so fewer than about 230 idle cycles may
fall between passes in a symbol. Long passes issue back to back, and the
sustained workload measures 8,767 cycles from the symbol's last RE to its
last record, within the 9,000 allowed. At four lanes the same load would take
6,528 cycles.

Multipliers use radix-4 Booth recoding and carry-save reduction of the
partial products, with one register between the reduction tree and the final
adder, as in the reference document on Booth-recoded multiply-accumulate with
double carry-save multioperand addition (section II, "Hybrid MAC
architecture") and the reference document on a 32-bit MAC with a Dadda
multiplier and carry-save adder (section V, "System implementation").

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Size
     - Macro
     - Footprint (um)
   * - RE buffer
     - 8
     - 256 x 128
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - context
     - 1
     - 64 x 256
     - ``fakeram7_64x256``
     - 33.25 x 46.8

Both macros read in 218 ps, have one port and put every signal pin on one long
edge, on M4. The project has its own simulation models of both in
``models/``, because the kit ships only a stub for ``fakeram7_64x256`` and its
``fakeram_256x128`` model ORs each write into the old word. In these models a
write replaces the word, the output is X after a cycle without ``ce_in`` or
after a write, and an X on the address or write enable corrupts the whole
array. Read data is used only in the cycle after a read.

Speed grades
============

From version 1.3 the block is closed at 1.2 GHz (833 ps), for receive chains
that run at that clock, and the same layout is signed off at 1.0625 GHz
(941 ps) against the original limits, so one macro serves both grades. The
RTL, every cycle count, the pins and the outline are those of 1.2. Only the
constraints, the synthesis target and the layout change.

The demodulator, the sequencer and the measurement DSP run on the faster
clock too, so each core port keeps its share of the period. With 28 ps of
uncertainty the block keeps the rest of the period for its side of each port
path.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget at 941 ps
     - Left inside at 941 ps
     - Budget at 833 ps
     - Left inside at 833 ps
   * - RE ingress
     - 380 ps
     - 533 ps
     - 337 ps
     - 468 ps
   * - occasion commands
     - 420 ps
     - 493 ps
     - 372 ps
     - 433 ps
   * - results
     - 470 ps
     - 443 ps
     - 417 ps
     - 388 ps

Timing plan
-----------

The routed layout of 1.2, timed at 833 ps on its extracted wires at SS,
misses by 101.2 ps with 121.3 ns of total negative slack (see the record of
1.2 timed at 833 ps in runs/). The table gives the worst slack of each path
class there, the fix, and what the fix costs. A class that passes at 833 ps
gets no change.

.. list-table::
   :header-rows: 1

   * - Path class
     - Slack of 1.2 at 833 ps
     - Fix
     - Cost
   * - tap rotators (Booth products and carry-save tree)
     - -101.2 ps
     - synthesis at 833 ps, repair with LVT and SLVT, no RVT swap on paths
       with under 40 ps
     - SLVT and LVT cells on the paths that need them
   * - lane multiply and derotation
     - -97.0 ps
     - as above
     - as above
   * - loop update (tap powers, divider, filter)
     - -89.8 ps
     - as above
     - as above
   * - sequencer, queue and pass setup
     - -77.1 ps
     - as above
     - as above
   * - fabric registers, lane sum, tap accumulators, result stream, context
       RAM address, ingress
     - -67.2 to -57.7 ps
     - as above
     - as above, on fewer than 60 endpoints each
   * - bank writes (ingress to the bank input registers)
     - -25.5 ps
     - sizing of the drivers of the long wires
     - a few larger buffers
   * - gather, ports, clock gate enables, bank read to lane, SRAM inputs
     - +24.6 to +324.3 ps
     - none
     - none

The classes that fail are logic of 10 to 28 levels with under 10 ps of wire
delay, and half of their cells are RVT. Release 1.2 moved 10,026 logic cells
to RVT after routing wherever their paths kept 40 ps at 941 ps, and RVT is
about twice as slow as LVT at SS, so most of the miss comes back by letting
the repairs keep LVT and SLVT on these paths. The RVT swap still runs after
routing with its 40 ps margin, now counted at 833 ps, so it leaves the cells
of these paths alone. The expected costs are SLVT on a few percent of the
cells (the limit is 32%), more leakage at SS than 1.2's 2.256 mW, and more
switching power from the faster clock, within the 95.0 mW goal. No register,
cycle or value moves, so hold and the cycle budgets are unchanged by the plan.
Retiming inside a unit was kept in reserve for a class that this would leave
short, and was not needed.

The scan inputs are the other change. Of the 22,765 hold buffers of 1.2, 82%
feed a scan input, on paths with no logic between two flops, because the
chains were stitched by location before the clock tree stood, and two
neighbours on different leaves see the skew between those leaves. On the
placed 1.3 netlist with ideal clocks, 99.6% of the scan input paths have at
least 15 ps of hold slack at FF, the margin to which the flow repairs. In 1.3
each chain is walked again one leaf at a time after the tree is built (see
`Clock, power and test`_), and the hold repair then has fewer paths to pad.

The plan changes no register, pipeline stage or cycle, so the requirements'
design review of an architecture change does not apply. The cases that it
names are held by other means. The 20-cycle write-back, the single-cycle tap
accumulation and a read and write-back of one context in back-to-back cycles
keep their RTL and their bench runs. The enables of the clock gates at 833 ps
and hold at FF with more SLVT cells are judged by sign-off's slack and clocks
checks in both modes. Scan shift is the own scan shift run through every chain
of the final netlist.

Floorplan
=========

The die is exactly 1.4 times as wide as it is high. Utilization is the
synthesized cell area with scan flops plus the macro area, over the core area,
and is 46%. The outline is fixed at RTL freeze from the frozen netlist.

The RTL was frozen at commit ``dfaf0bb``. Its netlist has 17,562.2 um2 of
cells with every flop counted as its scan twin, and the macros take
12,791.9 um2, so 46% asks for 65,987 um2 of core. The core margin is 2.16 um
(8 rows, 40 sites), and the die is 5,726 sites by 818 rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 309.204
     - 220.860
     - 68,290.8
   * - core
     - 304.884
     - 216.540
     - 66,019.6

The core holds 45.98% of its area in cells and macros at freeze. After freeze
an RTL change needs a reason from a report, a review or a failing test.

Every bank stands upright (R0 or MY), because its M4 pin stubs run along its
long edge and M4 is horizontal. Two columns of two stacked banks stand against
each of the west and east edges, with a channel of at least 10 um at each
column's pin edge for the address, data and output registers and the SRAM
inputs' hold buffers. The context RAM sits east of the centre with its pins
facing west and a 15 um channel. The gather network and lanes are in the
centre, the tap rotators east of them, the update and result stream by the
context RAM, the ingress by the west columns, and the AHB-Lite registers and
the command queue at the north. Ingress pins are on the west edge, results on
the east, AHB-Lite, commands, clocks and resets on the north and scan on the
south. The west and east pins lie on M6 over the banks, which block M1 to M4
only. The alternative, all eight banks in four columns at the west edge, is
compared at placement on read-bus wire length, congestion and slack.

Versions 1.2 and 1.3 keep the outline, the pins, their shapes and their
order of 1.1, so that a chip that holds 1.1 takes either unchanged. Each
signal pin is placed where the final layout of 1.2 has it, which is where 1.1
has it, and the utilization falls from the 46% that sized the outline as
cells go (44.0% for the synthesized cells of 1.2, 44.3% for those of 1.3).

Clock, power and test
=====================

The clock enters at the north centre. The SRAM clock pins hang on the
register tree through their clock gates, not on a separate macro tree. Insertion delay is at most
350 ps and skew at most 80 ps for every sink, SRAM pins included, in each mode
at SS and FF. Port budgets count from the mean clock arrival at the block's
registers, and the port registers are ungated, so they stay within 30 ps of
that mean.

The grid has rails on M1 and M2 and straps on M5, M6 and M7, with its supply
pins on M7. M8 and M9 belong to the chip grid, and signal routing ends at M7.
The static IR drop is at most 3% on each rail, with 4 mW for each
``fakeram_256x128`` and 3 mW for the ``fakeram7_64x256``.

Flops are LVT, and SLVT cells are at most 32% of the routed netlist's standard
cells. From version 1.2 the post-route stage moves logic cells whose worst
path keeps 40 ps of setup slack at SS (70 ps from version 1.4, see
`Spare cells`_) to RVT of the same size, for leakage,
and keeps the cells of port paths, flops, clock gates and the clock tree as
they are. The buffers below a clock gate are LVT. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``, at the bank output registers, each lane, each tap
and the update pipeline, and from version 1.2 at each SRAM's clock pin, each
low-PAPR table word, each command queue entry, each result FIFO slot and each
delay copy (see the table of clock gates below). Flops are swapped to scan
flops after the floorplan and stitched by location into seven chains on ``clk`` and one on ``hclk``. The
reset synchronizer stays out of the chains. From version 1.3, once the clock
tree stands, each chain keeps its flops and its ends and is walked again one
clock leaf at a time, because a scan input has no logic before it and the skew
between two leaves otherwise costs a hold buffer.

Power
-----

Version 1.1 is signed off at 114.5 mW (sign-off's power check at TT in
``func``, over the whole ``+test=workload`` run of 31,875 core cycles). Of
that, 35.0 mW is the fixed SRAM figure of the limits, and the rest comes from
the cells' Liberty and the run's activity. ``scripts/power_breakdown.py``
splits the table of the 1.1 release run (commit ``a324711``) as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
   * - SRAM macros, from their Liberty
     - 9
     - 27.05
   * - flops
     - 24,899
     - 27.48
   * - clock buffers and inverters
     - 1,070
     - 11.60
   * - datapath and control logic
     - 59,372
     - 9.81
   * - repair and hold buffers
     - 22,138
     - 3.42
   * - enable multiplexers and clock gates
     - 20,664
     - 0.12

Two findings decide the plan. The SRAM Liberty charges 1.345 pJ at each edge
of the clock pin whatever ``ce_in`` is, 2.86 mW a macro at 1.0625 GHz, while
the banks are enabled in 22.3% of the workload's cycles and the context RAM
in 0.3%. And the flops that hold still for the whole run but are clocked in
every cycle are few groups: the low-PAPR table (3,600 flops, 4.85 mW), the
command queue entries (2,368 flops, 3.15 mW), the result FIFO slots (1,024
flops, 1.31 mW) and the delay copies (1,280 flops, 1.71 mW). Of the other
suspects, the loop update's operations in flight with their context fields
are already behind clock gates (1,855 of 2,073 flops, 0.36 mW in all), and
the configuration registers (gains, shifts, counters and the staging words)
take under 1 mW.

Version 1.2 must stay at or below 103.0 mW, 10% under 1.1, so at least
11.5 mW must go. The changes are clock gates behind the ``clock_gate``
wrapper, each with its test enable on ``scan_en``. None changes a cycle count,
a port's timing or a value seen at the ports.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause (1.1 figure)
     - Expected saving
     - Timing and test risk
   * - one gate on each SRAM's clock pin, enabled by the registered chip
       enable at the macro pins
     - 25.8 mW of clock-pin energy in nine macros, enabled 22.3% and 0.3%
       of cycles
     - 20.6 mW
     - the gate adds its delay to the SRAM's clock, which the tree must
       balance within the 80 ps skew cap and the SRAM's 50 ps hold; the
       macro is compared at its other pins only by equivalence, and the
       bench and the closing-rule assertions stand in at the clock pin
   * - one gate on each 32-bit word of the low-PAPR table (120 gates),
       enabled by a register write to that word, with the word's hold
       multiplexers dropped
     - 3,600 flops, 4.85 mW, no change in the workload
     - 4.7 mW
     - the enable is a decode of registers; 120 small gated branches in
       the tree
   * - one gate on each command queue entry's command, symbol and length
       (32 gates), enabled by a push to that entry
     - 2,368 flops, 3.15 mW
     - 3.1 mW
     - the enable is a decode of the write pointer; the entry status keeps
       its free clock, since the queue also writes it in other cycles
   * - one gate on each result FIFO slot (8 gates), enabled by a record
       written to that slot
     - 1,024 flops, 1.31 mW
     - 1.3 mW
     - the enable is a record write and a decode of the write count
   * - one gate on each context's delay copy (64 gates), enabled by the
       core reset or a write-back to that context
     - 1,280 flops, 1.71 mW
     - 1.7 mW
     - the reset must open the gates, since the copies are cleared by it
   * - clock tree leaves behind the new gates
     - 10.1 mW in 973 leaf buffers, 33% of whose flops are gated above
     - up to 3.3 mW (estimate)
     - insertion and skew with 233 new gates in the tree

The first change alone covers the target, and the five together are
expected to give 32 to 35 mW, for 80 to 83 mW in all. Note that the SRAM
saving lies in the clock term of the macros' Liberty, a stand-in model, while
the 35.0 mW that the limits add for the macros stays. Without the SRAM term
1.1 would read 93.9 mW, and the flop and leaf changes alone are expected to
save 11.0 to 14.3 mW of it, 12% to 15%, so the plan meets the target on
either reading. The gather network's transport register (1,024 flops,
1.51 mW, changing in 7.6% of cycles) and the bank input data registers (1,024
flops, 1.58 mW) are further candidates that are not taken, because they would
then hold values that differ from 1.1 in cycles whose value nothing uses,
which a register-by-register proof cannot pair.

Every new gate opens exactly where 1.1 loads its registers, so the gated
registers hold the same value as in 1.1 in every cycle with ``scan_en`` low.
The table words, queue entries and FIFO slots have no reset in 1.1 (the queue
and FIFO are cleared through their pointers, valid flags and status), and the
delay copies are cleared by the core reset, which therefore opens their gates.
In shift every gate is open, and a word whose hold multiplexer is gone then
loads its data input, so the proof against 1.1 holds ``scan_en`` and
``scan_mode`` at 0 and the scan shift simulation covers shift.

The macros' clock pins no longer hang on the register tree through a buffer
of their own. Their gates take the place of those buffers, driven from the
input net of the nearest ungated leaf beside the macro's clock pin, and are
sized like a leaf buffer in the clock tree step, because an ``ICGx1`` would
take about 170 ps at SS into the pin's 25 fF. The other gates drive a root
buffer of the branch that the tree builder makes below them. In 1.1 the tree
had 232.9 to 275.4 ps of insertion and 42.5 ps of skew at SS (153.8 to
189.1 ps and 35.3 ps at FF), and the port registers were within 16.9 ps of
the mean, so the new gates have 37 ps of the skew cap and 13 ps of the port
window to spend.

Clock gates
-----------

With ``scan_en`` low, the bank, tap and update gates close whenever their unit
has nothing to do. The table gives the cycles at whose end each gate passes
an edge. Outside reset it passes no edge at the end of any other cycle. The
last five rows are the gates that version 1.2 adds for power. Each of them
passes exactly the edges at which its registers or its macro take a new value,
so its registers hold the same values as in 1.1 in every cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Edge at the end of
   * - bank output register, in each bank
     - the second cycle after a read request to the bank, in which the word
       leaves the macro. A write request gives no edge.
   * - tap, in each tap
     - each valid cycle of the tap and the six cycles after it. The valid
       cycles are a pass's issue cycles, eight cycles later, so a tap's clock
       stops from the seventh cycle after the pass's last valid cycle until
       the next pass reaches the tap.
   * - loop update (``clk_every`` and the read and write slot clocks)
     - a cycle in which an operation is in the update: taps handed over and
       not yet taken into the first stage, an occupied stage, or a register
       operation pending. The update's clocks stop while it is idle.
   * - SRAM clock, in each bank and in the context RAM
     - a cycle in which the chip enable register at the macro's pins is set,
       that is the cycle after a read or write request to the macro. The
       macro's clock pin sees no other edge.
   * - low-PAPR table word, one for each of the 120 words
     - the cycle in which a register write to that word takes effect in the
       ``clk`` domain (``table_write`` high with ``table_word`` naming it)
   * - command queue entry, one for each of the 32 entries
     - the cycle in which a command is pushed into that entry after its
       checks (its command, symbol and length; the status has its own clock)
   * - result FIFO slot, one for each of the eight slots
     - the cycle in which a result record is written into that slot
   * - delay copy, one for each of the 64 contexts
     - a cycle in which the core is in reset, or in which the update writes
       that context back

A lane's gate stays open for the eight cycles after each issue, while the
lane's products are in flight. The lane's residues (the base-sequence residue
and its step, the cyclic shift and the delay ramp) change only at the end of
a load or issue cycle and hold through those eight cycles.

Spare cells
===========

From version 1.4 the layout carries spare cells, so that a change of function
found after the base layers are made can be mended in the metal layers alone.
The spares are plain library cells with their inputs tied and their outputs
open. The RTL, the constraints and the synthesized netlist do not contain
them. The flow creates them after global placement (``flow/spares.tcl``), and
detailed placement makes them legal with the logic around them. The
integration notes describe how a metal-only change uses them.

Kinds
-----

The kit has no multiplexer cell, so an ``AO22x1`` (or an ``AOI22x1`` where
the inverted value serves, as on a flop's ``QN``) with an inverter on the
select is the 2-input multiplexer. Spares are LVT with a drive of one, as most
of the logic is, except two fast cells in each full group for timing fixes.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Full
     - Light
     - Register
     - Fix that it serves
   * - inverter
     - ``INVx2``
     - 4
     - 3
     - 2
     - a wrong polarity, an inverted enable, the complement of a select
   * - fast inverter
     - ``INVx3`` (SLVT)
     - 1
     - 0
     - 0
     - a polarity fix on a path with little slack
   * - buffer
     - ``BUFx4f``
     - 1
     - 0
     - 0
     - an ECO net across two pitches
   * - fast buffer
     - ``BUFx6f`` (SLVT)
     - 1
     - 0
     - 0
     - a long or heavily loaded ECO net on a path with little slack
   * - 2-input NAND
     - ``NAND2x1``
     - 3
     - 2
     - 2
     - an added qualifier, a synchronous reset term, OR trees in two levels
   * - 3-input NAND
     - ``NAND3x1``
     - 1
     - 0
     - 0
     - a three-way AND, the OR of two or three products
   * - 2-input NOR
     - ``NOR2x1``
     - 3
     - 2
     - 2
     - an added condition on a clear or a hold, OR trees in two levels
   * - 3-input NOR
     - ``NOR3x1``
     - 2
     - 1
     - 0
     - a three-way OR, the AND of two sums
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
     - 0
     - a set or clear term on a register's next state, a gated OR
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0
     - 2 (AOI22)
     - a select between two sources, the AND of two sums
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 0
     - 0
     - a bit flip, a compare, a count or parity bit
   * - 2-input multiplexer
     - ``AO22x1``
     - 1
     - 0
     - 2
     - a new source for a register or a read path
   * - flop
     - ``SDFHx1``
     - 2
     - 0
     - 4
     - added state, such as a status bit or a field of a register
   * - tie high
     - ``TIEHIx1``
     - 1
     - 1
     - 1
     - the logic 1 on the unused input of a partly used gate (a NAND3 used as
       a NAND2, the B input of an OAI21 used as a NOR2)
   * - tie low
     - ``TIELOx1``
     - one for each spare with inputs
     - one for each
     - one for each
     - holds the spare's inputs low

A full group holds 25 spares and a tie high, and takes 4.45 um2 with its
ties. A light group holds 10 and takes 1.40 um2, and a register group holds
14 and takes 3.13 um2.

The design's registers have no asynchronous reset (a reset is a term of the
next state), so a spare flop with a NOR2 or AOI21 in front of its D pin is a
register of the same style. The flop is the scan flop that the flow swaps in
for every register, so that a metal-only change can put it on a chain. It
has only ``QN``, so a loadable bit takes a flop, a multiplexer (AO22 or AOI22
with the flop's ``QN`` fed back), a NAND2 or NOR2 for the reset term and an
inverter for the select. A 4-bit field with its read path takes about 4 flops,
4 multiplexers, 4 NAND2, 6 inverters and an AOI21 or NAND2 for each read bit,
which is why the register groups stand by the fabric registers.

Placement
---------

The pitch comes from the delay that one spare level may add to a path at
833 ps. We allow it a tenth of the period, 83 ps at SS. A common spare takes
10 to 15 ps (NAND2 or NOR2 with a short load, an AO22 up to 24 ps). Its input
leg is driven by the cell that it taps, most often an RVT cell of drive one at
6.4 to 6.6 ps/fF, and its output leg by the spare (LVT, 4.9 to 5.2 ps/fF). M4
and M5 carry 0.17 to 0.19 fF/um, so the two legs cost about 2.2 ps for each um
of routed distance, and the 68 ps left allow 31 um from the tapped net to the
spare. Routed distance runs along x and y, so the farthest point of a square
tile lies one pitch from its centre, and a group's cells spread by up to
3.8 um once legal. Full groups stand at the centres of tiles of 25.92 um (96
rows), which keeps every point of a tile within 30 um of its full group. The
logic in the SRAM pin channels and along the core's edge lies outside the
tiles that may hold a group, and is reached with a buffer spare. A
buffer spare drives 52 um, two pitches, in about 34 ps (21 ps of its own and
1.3 ps/fF of wire). Release 1.5 measured a term of two spare cells in
series (an OAI21 and an inverter, on an input of the core registers' read
mux) at 42 ps at 4 um and 81 to 99 ps at 16 to 37 um at SS, up to about
35 ps more than the estimate above gives one cell at the same distance. Such
a term stays within the 83 ps of one level only inside about 30 um.

The lanes, tap rotators, loop update and the sequencer and queue hold the
paths with the least slack at 833 ps (see `Speed grades`_) and two thirds of
the logic. At each tile corner whose four tiles hold logic at an average
density of at least 0.40 after global placement, and where at least half of
their named cells belong to those units, a light group of the common kinds
stands too. Where the four tiles hold light groups at all their corners, the
common kinds lie at most 13 um plus the spread away, and one spare level costs
about 50 ps. At each tile corner where at least a quarter of the named cells
of the four tiles are fabric registers (``u_ahb``), a register group stands
2.7 um north of the corner.

A tile whose logic density is below 0.05 gets no full group. No group stands
in an SRAM's pin channel (10.8 um for a bank, 15.12 um for the context RAM),
which is left to the address and data registers and the hold buffers, or
within 2.16 um of an SRAM's other sides, or within 10.8 um of the core's edge,
where the pin channels run. Every group lies inside the core. The cells of a
group are laid in rows around its point (six for a full group, three for the
others), each spare followed by its tie.

Not every path can take a spare level at 833 ps. On the 1.3 layout
``make path-classes`` gave 1,329 endpoints of the four dense units less than
50 ps of slack at SS on the flow's extraction, and the worst of the tap
rotators, lanes, loop update and sequencer had 2 to 23 ps. A change on such a
path holds at 941 ps, or needs a spare that replaces a cell rather than one
added in series, or a new base. To leave more paths room for one spare
level, the post-route stage from 1.4 moves cells to RVT only where their
worst path keeps 70 ps, not 40. On the 1.4 layout the same check gives 493
such endpoints, and 10 to 26 ps at the worst.

Sizing
------

On the global placement of 1.4 this rule gives 56 full, 32 light and 4
register groups, 1,776 spares (1.94% of the 91,386 logic cells), 92 tie-high
spares and 1,776 ties, 306 um2 in all, 0.46% of the core.

The cell list of the 1.1 ECO (the saturating status counters) must fit the
spares near the status registers, with room left. Near means within the reach
above, 31 um of routed distance from the box that holds the status registers
(``u_ahb.u_core.count_byte`` and ``byte_full``). Its 80 copied cells and the
two buffers that its repair added map onto spare kinds as follows. An ``OR4``
is two NOR2 and a NAND2, an ``OR5`` a NOR3, a NOR2 and a NAND2, an ``OA33``
two NOR3 and a NOR2, an ``AO32`` a NAND3 and two NAND2, an ``OR3`` a NOR3 and
an inverter, and ``AO21``, ``OA21`` and ``AND2`` are the inverting gate and an
inverter.

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Needed by the 1.1 ECO
   * - inverter
     - 42
   * - NOR2
     - 37
   * - NAND2
     - 30
   * - NOR3
     - 16
   * - AOI21
     - 12
   * - flop
     - 6
   * - OAI21
     - 4
   * - NAND3
     - 2
   * - buffer
     - 2
   * - OAI22
     - 1

That is 152 spares. The mapping puts a second level where ``AND2``, ``AO21``
and ``OR4`` had one, on count paths that had 46 to 50 ps in 1.3, and the
resize and move of the 1.1 repair have no spare equivalent. The release's
run record gives the count within reach and the slack.

Ties, clock and scan
--------------------

Each spare with inputs has a tie-low cell of its own beside it, so that
freeing one spare never lifts another and never leaves a floating input. An
input that a change leaves unused stays on the spare's own tie where it needs
a 0, and goes to the group's tie-high spare where it needs a 1. Spare gates,
ties and tie nets are ``dont_touch``, so the repairs leave them alone. The
spare flops are not, because a ``dont_touch`` flop stops the tree builder.

The spare flops' clock pins are tied low, like their D, SI and SE pins, so
they are no sinks of the clock tree. On the tree, the 128 flops would cost
about 0.14 mW at 1.0625 GHz (1.1 uW a flop in the 1.1 power table) and pull
leaf clusters towards the groups. A change that uses a spare flop joins its
clock pin to the leaf net that clocks the registers it extends, with the
same clock and clock gate as in the new RTL, and not simply to the nearest
leaf, since 1,659 of the 2,104 leaf nets of 1.3 lie behind clock gates. The
flop adds about 3 fF to that leaf, which delays it by about 2 ps, and the
bound that matters is the hold slack at FF (7.9 ps on 1.3), not the 80 ps
skew cap.

The unused spare flops are on no scan chain, since a flop whose clock is tied
cannot shift. A change that uses one joins its SE pin to the scan enable and
splices it into a chain between two flops on the same leaf (a flop on
``hclk`` goes into chain 7 only). Each flop inverts, so a change that adds an
odd number of flops to a chain flips that chain's parity, which the scan
shift check reads from the netlist. The layout and scan checks take a spare
flop with a tied clock as unused and hold it off the chains, and a spare flop
with a clock as a register that must be on exactly one chain.

Every spare and tie is named ``spare_`` followed by its group, kind and number
(``spare_g012_nand2x1_2``, its tie ``spare_g012_nand2x1_2_tie``, a fast
buffer ``spare_g012_bufx6f_sl_1``). A later frozen check's ``except`` and
the project's own scripts find them by that prefix.
