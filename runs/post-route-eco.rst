Scan enable repair and the post-route ECO
=========================================

The second whole sign-off run failed its electrical check on eleven pins of
the ``scan_en`` tree, at up to 0.350 ns against the 0.32 ns slew limit at SS.
Both modes hold ``scan_en`` constant by case analysis, and a constant net has
no slew, so none of the layout repairs ever saw the tree. The relayout of
``add8021`` sized every inverter and buffer of the tree to three times the
least drive, which passed but hid the cause.

Cause fixed
-----------

Electrical repair after the clock tree (``flow/cts_post.tcl``) now runs with
the case analysis on ``scan_en`` taken off in both modes, so that it sees
slew, capacitance and fanout on the tree. The constraints are then read again
and timing repair runs with ``scan_en`` held. The blanket upsizing is gone.

That alone (run ``build/v5``) left the worst pin at 0.317 ns at SS, 3 ps
inside the limit, because placement estimates miss the detailed routes of a
net that spans the die. The post-route ECO stage (``flow/eco/eco.tcl``) now
repeats the electrical repair on the extracted layout, with ``scan_en`` free
and 30% of each slew limit in hand. On the final layout it added 12 buffers
and resized 14 cells, and the worst slew at SS fell to 0.218 ns.

Timing repair in ``build/v5`` had also removed the input buffer on
``m_axis_res_tready``, which sign-off's port buffer item caught. The clock
tree hook now keeps every buffer between a port and the logic.

ECO stage
---------

The stage runs between detailed routing and finish. It extracts the routed
database, reads the parasitics for each mode and corner, and reports setup
and hold at SS and FF in both modes and every slew, capacitance and fanout
violation with ``scan_en`` free. It then repairs, legalizes only new and
resized cells, routes the changed nets and writes ``5_4_eco.odb`` with a
report of its changes (``5_4_eco.rpt``). It runs and reports when there is
nothing to fix. On the final layout it reported:

.. code-block:: text

   cells added         12
   cells resized       14
   nets routed         38 (12 new)
   router DRC           0
   func   slow   setup 15.05 -> 15.05   hold 24.36 -> 24.36
   func   fast   setup 255.63 -> 255.65 hold 9.36 -> 9.36

Hold margin
-----------

Hold is repaired to 15 ps at the clock tree and at global route. Sign-off's
worst hold at FF was:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst hold at FF
     - Path
   * - second sign-off run
     - +6.4 ps
     - ``g_bank[6].u_bank.write_select`` to the SRAM's ``we_in``
   * - ``build/v5`` (no ECO)
     - +8.0 ps
     - ``g_bank[4].u_bank.data_in[45]`` to the SRAM's ``wd_in[45]``
   * - final layout, with the ECO
     - +8.9 ps
     - ``s_axis_re_tdata[21]`` to ``u_ingress.port_data[21]``

The worst paths end at SRAM inputs, whose Liberty hold is 50 ps, and at
input registers whose minimum input delay is 0. Detailed routing takes about
6 ps of the 15 (the ECO's own extraction reads 9.4 ps at FF), and sign-off's
extraction about 0.5 ps more. The ECO repairs hold below 9 ps on the extracted
layout, 15 ps less the 6 ps that routing takes, and found nothing to repair
here. So the 15 ps margin still covers detailed routing, and the ECO stage
catches what a later change takes.

The figures of the final layout come from sign-off's electrical, slack and
clocks checks run on their own (``--only electrical,slack,clocks``) on run
``build/v6``, whose DEF and netlist are identical to the final layout's.
