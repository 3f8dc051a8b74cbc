=========================================
First whole sign-off run and its fixes
=========================================

The first whole run of the sign-off command was started on the routed
layout of the first full pass (three lanes, split floorplan, run 9 of the
first route). It was stopped after 30 minutes, once the failures below were
known and their fixes under way; drc, clocks, timing constraints, gate-level
simulation and mutants had not reported by then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, equiv, placement, lvs, grid, parasitics, corners, rtl, bench, coverage, macros
     - pass
   * - slack
     - pass, 36 of 36 items (setup, hold, recovery, removal, gating and
       pulse width in both modes at SS and FF)
   * - structure
     - fail: 13 AHB-Lite inputs unread
   * - electrical
     - fail: ``rst_n`` meets logic with no buffer between
   * - crossings
     - fail: ``rst_n reaches u_update.u_snapshot_gate.u_icg.ENA, which is
       no flip-flop`` and the same for the register handshake flops
   * - power, ir
     - could not run: ``BENCH FAIL scan_out reads 7f outside the layout``

The unread inputs are the address bits 1 and 0, ``hsize``, ``hburst``,
``hprot`` and ``htrans[0]``, which the slave does not need because it takes
word accesses only, bursts as single transfers and BUSY as IDLE. They are now
listed with that reason.

The crossings and port-buffer failures had one cause. The scan bypass of the
reset synchronizer, ``scan_mode ? rst_n : stage2``, was mapped to an OA222
whose consensus term ``(rst_n | stage2)`` keeps an arc from ``rst_n`` that the
``scan_mode = 0`` case analysis cannot block, so the raw reset reached the
whole core in ``func``. The bypass is now an inverter and an AO22 that the
RTL instantiates, and the ``scan_mode`` input of the AO22 cuts the arc. A hook
before the clock tree now also buffers every input that still meets logic
directly.

The bench checked that ``scan_out`` stays low, which holds in the RTL but not
in a routed netlist, where it carries the chain ends. That check is removed;
the scan ports are checked by the shift simulation of the routed netlist.

A separate run of the mutant check could not start: with no mutant on, the
``context`` run failed on the RTL as the mutation front end reads it
(``expected 038009a001501f31 ... got 038009c800081f31``). The front end turns
the variable part-select that writes a 32-bit word into the 256-bit context
staging register into a shift of a 32-bit mask, and that netlist, simulated,
writes word 0 only. The RTL, and the synthesized netlist, wrote every word.
Each word is now written under its own index compare, and the baseline
passes.
