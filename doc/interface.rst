=================================
srs_tracker: ports and registers
=================================

This is what the block shows at its ports and registers. The function behind
it is in :doc:`spec`.

Ports
=====

Every input is registered at the port, with one exception:
``m_axis_res_tready`` drives the load enable of the result output register
directly, because a registered ready cannot complete an AXI4-Stream handshake
in the cycle it sees. Every output comes from a register. The three ready and
valid outputs (``s_axis_re_tready``, ``cmd_ready``, ``m_axis_res_tvalid``)
also pass the core reset's gate after their register, so that they are 0
while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite reset, active low, asserted and released on ``hclk``
   * - ``s_axis_re_tdata``
     - in
     - 128
     - ``clk``
     - west
     - four REs; RE ``r`` has I in bits ``32r+15:32r`` and Q in ``32r+31:32r+16``
   * - ``s_axis_re_tuser``
     - in
     - 8
     - ``clk``
     - west
     - bit 0 antenna, bits 4:1 symbol in the slot, bits 7:5 slot number modulo 8
   * - ``s_axis_re_tvalid``, ``s_axis_re_tlast``
     - in
     - 1
     - ``clk``
     - west
     - ``tlast`` marks beat 818 of an antenna's symbol
   * - ``s_axis_re_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - north
     - occasion command
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - north
     -
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - north
     -
   * - ``m_axis_res_tdata``
     - out
     - 64
     - ``clk``
     - east
     - result and error records, two beats each
   * - ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - out
     - 1
     - ``clk``
     - east
     - ``tlast`` marks the second beat of a record
   * - ``m_axis_res_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - north
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - both
     - south
     - scan shift enable and scan mode
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - low in the RTL; the layout stitches the chains

Streams follow AXI4-Stream and the command port the same valid and ready
rules: a transfer takes place on a rising edge of ``clk`` where valid and
ready are both 1, and valid, once raised, must stay with stable data until
the transfer. Ready outputs may fall without a transfer. All three ready and
valid outputs are 0 while the core is in reset and in the first cycle after
it.

Occasion command
================

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 4:0
     - aggressor
     - 0 to 31
   * - 5
     - antenna
     - 0 or 1
   * - 8:6
     - slot
     - slot number modulo 8
   * - 12:9
     - symbol
     - 0 to 13
   * - 14:13
     - comb code
     - 0, 1, 2 for comb 2, 4, 8
   * - 17:15
     - comb offset
     - below the comb
   * - 26:18
     - first resource block ``b0``
     -
   * - 35:27
     - resource blocks ``B``
     - 4 to 272, a multiple of 4, with ``b0 + B <= 273``
   * - 40:36
     - group ``u``
     - 0 to 29
   * - 41
     - sequence ``v``
     - 0, or 1 when ``M >= 72``
   * - 45:42
     - cyclic shift ``n_cs``
     - below 8, 12 or 6 for comb 2, 4 or 8
   * - 46
     - restart
     - start the context afresh from the restart delay
   * - 47
     - irregular
     - the interval since the last occasion is not the usual one
   * - 63:48
     - restart delay
     - signed, 1/1024 sample, sign-extended to 20 bits

A command that breaks any rule in the Values column is rejected with error
code 2. A command whose symbol has started, as defined in :doc:`spec`, is
rejected with error code 1. The sequencer must therefore send each command
before the first beat of its symbol and less than four slots ahead of the
symbol on the ingress port.

Result records
==============

Every command produces one record of two beats, in command order. The second
beat has ``tlast``. Reserved bits are 0.

Measurement record, type 1:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 1:0
     - type, 1
   * - 0
     - 6:2, 7, 10:8, 14:11
     - aggressor, antenna, slot, symbol of the command
   * - 0
     - 18:15
     - status: bit 15 fresh, bit 16 Doppler held (fresh, marked or
       irregular), bit 17 discriminator clamped (``|num| * 32768 / den``
       reached 32768), bit 18 zero power (``den = 0``)
   * - 0
     - 34:19
     - update count ``count'``
   * - 0
     - 54:35
     - delay ``tau'``
   * - 0
     - 58:55
     - normalization shift ``s``
   * - 1
     - 15:0
     - Doppler ``f'``
   * - 1
     - 47:16
     - window, ``W_t' >> 4`` for taps 0 to 3, tap 0 in bits 23:16
   * - 1
     - 63:48
     - RSRP as ``{e[5:0], m[9:0]}``, with ``e = max(0, bitlength(S') - 10)``
       and ``m = S' >> e``

Error record, type 2:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 1:0
     - type, 2
   * - 0
     - 6:2, 7, 10:8, 14:11
     - aggressor, antenna, slot, symbol of the command
   * - 0
     - 18:15
     - error code: 1 late, 2 bad field, 3 bad symbol
   * - 1
     - 63:0
     - the command word as received

An error record sets the mark of the context that it names, so that
context's next update holds its Doppler.

Registers
=========

The AHB-Lite slave decodes ``ahb_haddr[11:2]`` and takes 32-bit accesses
(``hsize`` = 2). Narrower accesses act as 32-bit ones. Bursts are taken as
single transfers. Unlisted addresses read 0 and ignore writes, with an OKAY
response. Bits that a register does not list read 0 and ignore writes.

``ID`` and ``STATUS`` are answered by the ``hclk`` domain with no wait state.
Every other register lives in the core domain. An access to one is handed to
the core by a four-phase request and acknowledge across the two domains, and
``ahb_hreadyout`` stays low until the acknowledge returns, which takes about
six ``hclk`` cycles. While the core is in reset (``STATUS`` bit 0), an access to
a core register gets a two-cycle ERROR response, and a write is dropped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x53525400 + ``LANES``
     - block identity and lane count
   * - 0x004
     - ``STATUS``
     - RO
     -
     - bit 0: core in reset
   * - 0x010
     - ``GAIN_DELAY_P``
     - RW
     - 256
     - ``KP``, bits 15:0
   * - 0x014
     - ``GAIN_DELAY_I``
     - RW
     - 32
     - ``KI``, bits 15:0
   * - 0x018
     - ``GAIN_FREQUENCY``
     - RW
     - 64
     - ``KF``, bits 7:0
   * - 0x01C
     - ``SMOOTHING``
     - RW
     - 0x32
     - ``aw`` in bits 3:0, ``ar`` in bits 7:4
   * - 0x020
     - ``COUNT_LATE``
     - RO, write clears
     - 0
     - commands rejected as late, counted in the core cycle after their error
       record is issued
   * - 0x024
     - ``COUNT_FIELD``
     - RO, write clears
     - 0
     - commands rejected for bad fields, counted in the core cycle after their
       error record is issued
   * - 0x028
     - ``COUNT_SYMBOL``
     - RO, write clears
     - 0
     - bad symbols captured
   * - 0x02C
     - ``COUNT_STALL``
     - RO, write clears
     - 0
     - cycles with ``s_axis_re_tready`` held low by a busy buffer
   * - 0x030
     - ``COUNT_PASSES``
     - RO, write clears
     - 0
     - passes issued
   * - 0x034
     - ``COUNT_DROPPED``
     - RO, write clears
     - 0
     - ingress beats accepted and not captured
   * - 0x038
     - ``UPDATE_LATENCY``
     - RO, write clears
     - 0
     - largest number of cycles from a context read, or a write operation's
       read slot, to its write-back
   * - 0x03C
     - ``LAST_ERROR``
     - RO, write clears
     - 0
     - from version 1.5: the last error record issued. Bits 1:0 its error
       code (1 late, 2 bad field, 3 bad symbol), 0 when none was issued
       since the core reset or the last clear; bits 6:2 its aggressor; bit 7
       its antenna
   * - 0x040
     - ``CONTEXT_COMMAND``
     - WO
     -
     - bits 5:0 context, bit 8: 1 write, 0 read; starts a context operation
   * - 0x044
     - ``CONTEXT_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 the valid flag of the last read operation (a write
       operation leaves it unchanged)
   * - 0x080 to 0x09C
     - ``CONTEXT_DATA`` 0 to 7
     - RW
     - 0
     - write: staging word; read: snapshot word. Word ``i`` holds bits
       ``32i+31:32i`` of the context word
   * - 0x400 to 0x5DC
     - ``PAPR_TABLE``
     - RW
     - not reset
     - low-PAPR phase codes, word ``4u + i`` for group ``u``

Counters are 32 bits. From version 1.1 each holds at 0xFFFFFFFF once it
gets there, and only a write clears it again. In version 1.0 they wrap to 0.
An event in the cycle of a clearing write is not counted. A write to ``CONTEXT_COMMAND`` while
``CONTEXT_STATUS`` shows busy is dropped. A write to ``CONTEXT_DATA`` while a
context operation is busy is held with wait states until the operation
completes, so the staging word cannot change under it. A read operation of a context whose
valid flag is clear returns zeros. A write operation sets the context's valid
flag, clears its mark and loads its delay copy from bits 19:0 of the staging
word.

``LAST_ERROR`` (from version 1.5) is loaded in the core cycle in which an
error record is issued to the result stream, one cycle before ``COUNT_LATE``
or ``COUNT_FIELD`` counts it; a record of a bad symbol loads it too, with
code 3. It keeps the last record until the next one, a write or the
core reset. A write clears it, whatever its data. ``hresetn`` alone leaves it
as it is. It is a core register: an access to it has wait states, and gets
the ERROR response while the core is in reset. Up to version 1.4 the address
0x03C is unlisted: it reads 0 with no wait state and ignores writes.

The low-PAPR row of group ``u`` is 120 bits over words ``4u`` to ``4u + 3``, word
``i`` holding row bits ``32i+31:32i``. Bits 11:0 hold the 6 codes of length 6,
bits 35:12 the 12 of length 12, bits 71:36 the 18 of length 18 and bits
119:72 the 24 of length 24, each code 2 bits with ``n = 0`` lowest. A code is
``(varphi + 3) / 2`` for the phase factor ``varphi`` of TS 38.211 section
5.2.2.2, Tables 5.2.2.2-1 to 5.2.2.2-4. Firmware writes the table after power-up
and before the first command of length 24 or less.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a pass and a context read or write on the same context
     - one completes before the other starts; either order may occur. A read
       returns the word before or after the update, never a mix. A write that
       comes first is used by the pass and then overwritten by its update, and
       a write that comes second stands
   * - an error record and a context write operation on the same context
     - either order may occur; a write operation that starts after the record
       has left the result stream clears the mark
   * - an update and a write to a gain or ``SMOOTHING``
     - the update takes the gains and shifts in different cycles, so it may
       use the old or the new value of each gain and shift, independently. It
       can smooth the window with the new ``aw`` and the RSRP with the old
       ``ar``
   * - two passes on one context
     - the second is issued after the first's write-back and starts from its
       delay
   * - a context read and a write slot of the RAM
     - reads take even cycles and write-backs odd cycles, so they never meet
   * - capture of a new symbol and passes over the old one
     - the new symbol waits until the last pass has read its last word.
       ``s_axis_re_tready`` is low meanwhile, apart from single cycles,
       every second cycle, until the ingress pipeline has taken one more
       beat
   * - a command and the first beat of its symbol in the same cycle
     - the command is late
   * - a low-PAPR table write and a pass setup that reads the same row
     - the write takes effect at the end of its cycle, so a setup that takes
       the row in that cycle uses the old word and a later one the new word.
       Firmware writes the table before it sends a command of a short length
   * - records of passes and errors
     - they leave in command order; a record is only issued with room for it
       in the result FIFO
   * - an error record issued in the cycle in which a write to ``LAST_ERROR``
       takes effect
     - the record is kept: after that cycle ``LAST_ERROR`` holds its code,
       aggressor and antenna. A record issued one cycle earlier is cleared by
       the write. The counters agree, because they count a record in the
       cycle after it issues
   * - a read of ``LAST_ERROR`` and an error record issued in the same cycle
     - a read takes the register's value in one core cycle of the access; a
       record issued in that cycle is not in the value read, and shows from
       the next read on
   * - an AHB-Lite access and ``rst_n``
     - an access gets ERROR while ``STATUS`` shows the core in reset.
       ``STATUS`` follows ``rst_n`` through a two-stage synchronizer on
       ``hclk``, so an access that starts in the two or three ``hclk`` cycles
       after ``rst_n`` falls is handed to the core and waits until the core
       leaves reset, and one in as many cycles after ``rst_n`` rises still
       gets ERROR. A write handed to the core just before the core reset
       takes effect may or may not survive the reset
   * - ``hresetn`` during an access
     - the access is abandoned. A write that the core has already made
       stands, and one that it has not made yet, such as a held
       ``CONTEXT_DATA`` write, is dropped. The first access after the reset
       is not held by the abandoned one (see :doc:`spec`, Resets)
