=====================
Power recovery in 1.2
=====================

Release 1.2 is a new implementation from the RTL, with the power plan of the
specification ("Clock, power and test", section "Power"): clock gates on the
nine SRAM clock pins, on each low-PAPR table word, command queue entry,
result FIFO slot and delay copy, 233 gates in all, with the hold
multiplexers of those registers dropped. The causes are in the record of
where the power of 1.1 goes. This record gives the layout runs that led to
the release layout, what each change saved against the plan's estimate, and
what did not work.

Runs
====

Every run below is ``make final`` at 8 threads on the commit named, and the
figures are from the flow's reports, ``make clock-report``,
``make leakage-report`` and ``make ready-outputs`` on its layout, unless a
line names a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A (``10994d1``)
     - the gates in the RTL, the SRAM gates hung on the register tree as
       ``ICGx1``
     - SRAM clock pins at 369.8 to 411.1 ps at SS against 247.6 to 288.0 ps
       for the registers, so skew 163.5 ps and insertion 411.1 ps, both over
       their caps
   * - B (``ec86b73``)
     - the SRAM gates swapped for ``ICGx8DC`` in place of a leaf buffer
     - skew 47.8 ps, insertion 247.4 to 295.1 ps at SS; sign-off's power
       79.45 mW, setup +32.5 ps, hold +11.1 ps (partial sign-off run). Two
       faults: the pin placer moved 232 of 387 pins (frozen pins and pin
       order failed), and SS leakage was 2.961 mW against 2.398 mW in 1.1,
       from 1,912 SLVT buffers below the gates (224 of them ``BUFx24``
       roots)
   * - C (``83dc7a9``)
     - pins placed from the list of 1.1's final DEF; buffers below the gates
       made LVT, ``BUFx24`` roots made ``BUFx12``
     - pins equal to 1.1's; skew 40.6 ps at SS; leakage 2.465 mW, still
       0.066 mW over 1.1
   * - D
     - the repair's own power recovery, then a swap of logic cells to RVT
       by slack, both at the clock tree stage
     - the repair's recovery changed no cell. The swap moved 7,337 cells,
       and the later repairs fixed the slower paths with SLVT, so leakage
       rose to 2.532 mW. Not kept
   * - E
     - the swap to RVT moved to the post-route ECO stage, one cell at a time
       on the extracted wires, 40 ps of margin
     - 10,575 cells swapped, leakage 2.283 mW; sign-off's power 79.45 mW,
       setup +21.5 ps, hold +9.3 ps (partial sign-off run). ``cmd_ready``
       fell to 52.1 ps of slack, against 111.1 ps in 1.1
   * - F (``c8f926b``)
     - cells on port paths kept out of the swap
     - leakage 2.285 mW; ``cmd_ready`` 111.4 ps, ``s_axis_re_tready``
       219.3 ps, against 159.1 and 156.1 ps in 1.0
   * - G (``889acf8``)
     - the ready and valid outputs gated by a copy of the synchronized reset
       of their own
     - ``cmd_ready`` 187.7 ps, ``s_axis_re_tready`` 182.5 ps; leakage
       2.247 mW; the flow's worst setup slack fell from 23.4 to 0.7 ps in
       the swap, because a swapped cell's input pins load its drivers on
       paths that it is not on
   * - H (``3912734``)
     - swaps in the fan-in of any endpoint below 15 ps taken back (10,026
       swaps stand), and the port buffers named without brackets
     - the release layout. Whole sign-off run with ``--record`` on ``b6fe24c``: setup
       +15.6 ps at SS, hold +4.4 ps at FF, every check passed but
       parasitics, power, drop and goals, which could not find the port
       buffer ``port_s_axis_re_tdata[16]9315`` in the parasitics. The
       buffer was renamed, the layout came out the same file but for that
       name, and those checks then passed (78.89 mW, drop 1.03%).
       Leakage 2.256 mW at SS against 2.398 mW

Savings against the plan
========================

.. list-table:: Sign-off's power at TT over the workload, by kind (mW)
   :header-rows: 1

   * - Kind
     - 1.1
     - 1.2
     - Saved
     - Plan's estimate
   * - SRAM macros, from their Liberty
     - 27.05
     - 6.37
     - 20.68
     - 20.6
   * - flops
     - 27.48
     - 16.41
     - 11.07
     - 11.0 (table 4.7, queue 3.1, FIFO 1.3, delay copies 1.7)
   * - clock buffers and inverters
     - 11.60
     - 7.66
     - 3.94
     - up to 3.3
   * - clock gates
     - 0.03
     - 0.18
     - -0.15
     - at most 0.7 more
   * - datapath, control, repair buffers and multiplexers
     - 13.31
     - 13.26
     - 0.05
     -
   * - the limits' fixed SRAM figure
     - 35.0
     - 35.0
     - 0
     -
   * - total
     - 114.47
     - 78.89
     - 35.59 (31.1%)
     - 32 to 35

A second whole run with ``--record`` was made on commit ``8629e06``, whose
layout is that of ``3912734``, in the main checkout at ``THREADS=8`` and six
sign-off jobs. Every stage was current, so ``make signoff`` rebuilt only the
views. It took 68 minutes, and every own check after it passed.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 338 s
   PASS  slack        36 of 36 items passed, 1440 s
   PASS  power        4 of 4 items passed, 2424 s
   PASS  ir           2 of 2 items passed, 2801 s
   PASS  mutants      2 of 2 items passed, 3685 s
   SIGNOFF PASS srs_tracker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 19 recorded figures equal those already in ``runs/signoff.csv``, so the
file did not change (setup +15.6 ps at SS, hold +4.4 ps at FF, 78.89 mW).
The mutant check caught 26 of 30 and 16 of 20, with survivor 28 new in the
reset select of the ready outputs, for which the verification plan now has a
scan-mode reset test.

What did not work
=================

- An ``ICGx1`` at an SRAM clock pin: about 120 ps later than a leaf buffer
  at SS, which alone broke the skew cap (run A).
- Letting the pin placer place the pins of a netlist that changed: 232 pins
  moved (run B). The pins are now placed from the 1.1 list, which
  ``make pin-list-check`` holds to the rebuilt 1.1 DEF.
- The tree builder's own cells below 233 gates: one ``BUFx24`` root and
  SLVT leaves for every group of 20 to 128 flops (run B).
- The repair's power recovery, which changed no cell, and a Vt swap ahead of
  routing, which the later repairs undid (run D).
- Unpacked register arrays with one gate per element: they read as memories
  with many write clocks, which sign-off's mutation prover could not model,
  so the mutant figure fell to 25 of 30 (see the verification plan).

The 1.2 figures come from sign-off's power check on layout H, run with
``--only parasitics,power,ir,goals --record`` after the rename, and split by
``scripts/power_breakdown.py`` as for 1.1. The SRAM macros now see 7,056 to
7,182 clock edges each over the run instead of 31,881, and the context RAM
96. Sign-off's own split gives 16.41 mW sequential, 13.26 mW combinational,
7.84 mW clock and 1.29 mW leakage at TT. The SRAM saving lies in the clock
term of the macros' stand-in Liberty. Without it, the flop, clock tree and
gate changes saved 14.9 mW, 16% of the 93.9 mW that 1.1 would read.

