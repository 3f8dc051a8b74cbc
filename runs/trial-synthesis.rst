=====================================
Trial synthesis and the lane count
=====================================

The whole RTL was synthesized at SS with LVT cells and the 941 ps clock, once
at four lanes and once at three, with the project's synthesis script (keeps
registers, same polarity, keeps the unit hierarchy for the count). The count
is of logic cells, without buffers, ties and macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - 4 lanes
     - 3 lanes
   * - ``u_correlator``
     - 46,496
     - 40,452
   * - ``u_sequencer``
     - 29,000
     - 29,046
   * - ``u_update``
     - 23,050
     - 22,999
   * - ``u_results``
     - 3,108
     - 3,065
   * - ``u_ingress``
     - 2,876
     - 2,882
   * - ``u_ahb``
     - 2,743
     - 2,707
   * - 8 x ``re_bank``
     - 3,344
     - 3,344
   * - top and synchronizer
     - 1,132
     - 1,106
   * - total
     - 111,749
     - 105,601
   * - cell area with scan flops (um2)
     - 18,428.9
     - 17,529.8

The plan asks for the lane count whose total is nearest 50,000, so ``LANES``
is 3. The sustained workload then takes 8,767 cycles after the symbol's last
RE against the 9,000 allowed (``+test=workload``).

Both totals are about twice the first estimate of 50,000. Half of the count
is flops with the inverter that each ASAP7 flop needs, because ``DFFHQN`` and
``SDFH`` have only an inverted output and registers keep their polarity for
the equivalence checks. The units furthest over their estimates are the
sequencer (estimate 4,000; it holds the 3,600-bit low-PAPR table and the
32-entry command queue in registers) and the update (estimate 8,000; about
nine operations are in flight with their context fields, because an
operation enters every second cycle and read to write-back is 17 cycles).
Clock-gating the register files would save their enable multiplexers, about
7,000 cells, but not the flops and inverters.

The planned size was corrected after this run to about 106,000 logic cells
at three lanes, with a ceiling of 212,000, so the size is no longer an open
item.
