==========================
Where the power of 1.1 goes
==========================

Release 1.1 is signed off at 114.47 mW: sign-off's power check at TT in the
``func`` mode, over the whole ``+test=workload`` run (30 us, 31,875 core
cycles), in the release run on commit ``a324711``. Before any change for
release 1.2 we split that figure with ``scripts/power_breakdown.py``, which
reads the run's ``power/instances.tsv``, ``activity/activity.tcl`` and
``activity/run.log`` beside the routed 1.1 netlist that the run judged::

   python3 scripts/power_breakdown.py power/instances.tsv --netlist 6_final.v \
       --activity activity/activity.tcl --run-log activity/run.log --fixed-mw 35

The table gives 79.47 mW, and the limits add 35.0 mW for the nine SRAM
macros (4 mW for each bank and 3 mW for the context RAM). Leakage is
1.32 mW of the 79.47.

By kind
=======

A cell's kind comes from its cell and its name: SRAM macros, flops, clock
gates, the clock tree's buffers (the tree builder's ``clkbuf`` cells and the
buffers that drive the SRAM clock pins), repair and hold buffers (by the
repair's names), and enable multiplexers, which are the cells that drive a
flop's D pin from the flop's own output, directly or through one inverter.
The rest is datapath and control logic.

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
   * - enable multiplexers
     - 20,642
     - 0.09
   * - clock gates
     - 22
     - 0.03

By unit
=======

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Flops
     - Logic
     - Total (mW)
   * - RE banks (8)
     - 24.06
     - 2.32
     - 0.17
     - 26.55
   * - clock tree and repair buffers (top level)
     -
     -
     - 15.04
     - 15.04
   * - lanes (3)
     -
     - 2.66
     - 3.91
     - 6.57
   * - taps (4)
     -
     - 2.29
     - 3.21
     - 5.50
   * - low-PAPR table
     -
     - 4.90
     -
     - 4.90
   * - command queue
     -
     - 3.55
     -
     - 3.55
   * - gather network
     -
     - 2.68
     - 0.70
     - 3.38
   * - context RAM
     - 2.99
     - 0.02
     - 0.01
     - 3.02
   * - sequencer, the rest (delay copies, pass register)
     -
     - 1.99
     -
     - 1.99
   * - pass setup
     -
     - 1.34
     - 0.09
     - 1.43
   * - result stream
     -
     - 1.40
     -
     - 1.40
   * - ingress
     -
     - 1.30
     - 0.06
     - 1.35
   * - AHB-Lite registers
     -
     - 0.94
     -
     - 0.94
   * - loop update (all its units)
     -
     - 0.65
     - 1.65
     - 2.30

SRAM reads and writes
=====================

An access is a clock edge with ``ce_in`` high, a write one with ``we_in``
high too. The SRAM Liberty charges 1.345 pJ at each edge of the clock pin,
rising and falling, whatever ``ce_in`` is, so every macro takes 2.86 mW
however often it is used.

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Clock edges
     - Enabled
   * - bank 0
     - 6,494
     - 615
     - 31,881
     - 22.3%
   * - bank 1
     - 6,446
     - 609
     - 31,881
     - 22.1%
   * - bank 2
     - 6,470
     - 609
     - 31,881
     - 22.2%
   * - bank 3
     - 6,494
     - 609
     - 31,881
     - 22.3%
   * - bank 4
     - 6,494
     - 609
     - 31,881
     - 22.3%
   * - bank 5
     - 6,494
     - 609
     - 31,881
     - 22.3%
   * - bank 6
     - 6,518
     - 615
     - 31,881
     - 22.4%
   * - bank 7
     - 6,542
     - 615
     - 31,881
     - 22.5%
   * - context RAM
     - 48
     - 48
     - 31,881
     - 0.3%

Register groups
===============

For each register the script counts the toggles of its flops' outputs in
the workload, so the share below is that of cycles in which the value
changes. A flop that loads its own value again does not toggle, so this is
a lower bound on the share of cycles in which the group loads. "Gated" means
that the flop's clock comes through a clock gate.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Changes
     - Clock
   * - low-PAPR table rows
     - 3,600
     - 4.85
     - 0.00%
     - free
   * - command queue entries (command)
     - 2,048
     - 2.72
     - 0.00%
     - free
   * - sequencer delay copies
     - 1,280
     - 1.71
     - 0.00%
     - free
   * - gather network transport register
     - 1,024
     - 1.51
     - 7.63%
     - free
   * - result FIFO slots
     - 1,024
     - 1.31
     - 0.01%
     - free
   * - gather network lane words
     - 384
     - 0.80
     - 40.8%
     - free
   * - correlator command queue
     - 356
     - 0.46
     - 0.01%
     - free
   * - context staging words
     - 256
     - 0.34
     - 0.00%
     - free
   * - command queue entries (symbol)
     - 224
     - 0.29
     - 0.00%
     - free
   * - each bank's data input register
     - 128
     - 0.20
     - 7.77%
     - free
   * - command queue entries (length)
     - 96
     - 0.13
     - 0.00%
     - free

By unit, the lanes (1,386 of 1,398 flops gated, changing in 34% of cycles),
the taps (1,500 of 1,512, 20%) and the loop update (5,563 of 5,791 gated,
0.67 mW in all) are already gated, and the sequencer's table, queue and delay
copies, the result stream and the AHB-Lite registers are not.

The three suspects
==================

- The low-PAPR table and the command queue are confirmed. The table's 3,600
  flops take 4.85 mW and the queue entries' 2,368 take 3.15 mW, and none of
  them changes in the workload, which writes the table once and pushes 48
  commands.
- The operations in flight in the loop update with their context fields are
  refuted. The update's flops are already behind its clock gates and take
  0.67 mW in all.
- The configuration registers are refuted as a large item. The AHB-Lite
  registers take 0.94 mW together, with the gains and shifts under 0.1 mW and
  the context staging words 0.34 mW.

The largest item is one that no suspect names. The nine SRAM macros take
25.8 mW at their clock pins, and the banks are enabled in 22% of cycles,
the context RAM in 0.3%. The power plan in the specification ("Clock, power
and test", section "Power") takes these figures as its causes.
