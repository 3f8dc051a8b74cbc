Counter saturation case
=======================

In version 1.0 the six status counters wrap from 0xFFFFFFFF to 0, so a
``COUNT_STALL`` that firmware reads more than about 4 s apart reads small.
From version 1.1 each counter holds at the top until a write clears it
(Specification, section "Status counters"), which the ECO's RTL patch makes.
The case (Verification, section "Counter saturation case") preloads each
counter just below the top from inside the design and then drives the
counter's own event at the ports. It was run with
``tools/counter_saturation.sh`` on four threads, each run in a work folder of
its own under ``build/h_counter/``.

Failing line on 1.0
-------------------

On the 1.0 RTL (``tools/counter_saturation.sh rtl``) the case stops at the
first read past the top:

.. code-block:: text

   COUNT_LATE after the preload: 0xfffffffd
   COUNT_LATE one event below the top: 0xfffffffe
   COUNTER SATURATION FAIL COUNT_LATE two events from one below the top: reads 0x00000000, expected 0xffffffff
   counter saturation: FAIL (COUNTER SATURATION FAIL COUNT_LATE two events from one below the top: reads 0x00000000, expected 0xffffffff, 0.1 s, log build/h_counter/v10_rtl/sim.log)

Each counter was then played alone with ``+counter=N`` on both RTL versions.
Every preload read back and every count below the top matched on both, and
each counter failed on 1.0 at its first read past the top:

.. list-table::
   :header-rows: 1

   * - Counter
     - Read past the top
     - 1.0 RTL
     - patched RTL
   * - ``COUNT_LATE``
     - two events from 0xFFFFFFFE
     - 0x00000000
     - 0xFFFFFFFF
   * - ``COUNT_FIELD``
     - two events from 0xFFFFFFFE
     - 0x00000000
     - 0xFFFFFFFF
   * - ``COUNT_SYMBOL``
     - two events from 0xFFFFFFFE
     - 0x00000000
     - 0xFFFFFFFF
   * - ``COUNT_STALL``
     - one episode of 1,106 stall cycles from 0xFFFFFFFE
     - 0x00000450
     - 0xFFFFFFFF
   * - ``COUNT_PASSES``
     - two events from 0xFFFFFFFE
     - 0x00000000
     - 0xFFFFFFFF
   * - ``COUNT_DROPPED``
     - two events from 0xFFFFFFFE
     - 0x00000000
     - 0xFFFFFFFF

The first per-counter runs failed for ``COUNT_SYMBOL``, ``COUNT_STALL`` and
``COUNT_PASSES`` on both versions, because their traffic came first after
``rst_n`` and each antenna drops its beats until its first ``tlast``. The
bench now sends one such beat on each antenna before the first step.

Runs
----

The patched RTL is ``build/eco/src/rtl`` as ``make eco-src`` made it from
``eco/rtl.patch`` with SHA-256 ``9ffa8d1fcf11...``, and the synthesized
netlist is ``build/eco/synth/srs_tracker.v`` from that copy
(``00c5bfd00e3d...``). An earlier copy of the patched RTL, made before the
patch's present revision, passed as well. Wall times are from
``/usr/bin/time`` around the script and include the build. A failing run
stops at its first mismatch, so its time is short.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - clk cycles
     - Wall time
     - Peak memory
   * - patched RTL
     - pass
     - 34,287
     - 1.2 s
     - 0.2 GB
   * - synthesized netlist of the patched RTL
     - pass
     - 34,287
     - 10.9 s
     - 0.4 GB
   * - 1.0 RTL
     - fail, as above
     - stopped
     - 0.7 s
     - 0.1 GB
   * - synthesized 1.0 netlist (``build/synth``)
     - fail, same line
     - stopped
     - 2.7 s
     - 0.3 GB
   * - routed 1.0 netlist (``base/6_final.v``)
     - fail, same line
     - stopped
     - 3.3 s
     - 0.5 GB

The routed 1.0 netlist has scan flops (``SDFHx1``) with ``scan_en`` held at 0.
Played one counter at a time it failed for each of the six at the same reads
as the 1.0 RTL, after every preload had read back, so the preload works on a
routed netlist. The RTL run takes about a second and needs only ``make
eco-src``, so it can go into CI.

Not run
-------

The routed netlist of the ECO layout
(``build/flow/results/asap7/srs_tracker/eco/6_final.v``) did not exist yet.
``make counter-saturation-routed`` now ends with ``counter saturation: FAIL
(no RTL folder or netlist ...)``, and must be run once that netlist is made.
Sign-off's bench was not changed, because its ``registers`` run already
checks that a write clears each counter and that the counters count up from
zero.
