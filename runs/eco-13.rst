Run eco-13: setup repair margins of the first ECO round, in the repair's view
============================================================================

Two trials of the first func round on run fresh-03's shift pass and its
extraction, each in one OpenROAD session on one thread with
``ECT_ECO_STOP=route`` and a copy of ``flow/eco.tcl`` at commit 428a784
changed as below, outside the repository. Neither was routed. The unchanged
round reproduced run fresh-03's repair exactly (``-42.428`` at
``u_flow.write_gate_enable``).

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Worst setup after repair, in the repair's view
     - TNS (ps)
     - ``u_flow.write_gate_enable``
   * - margin 25 ps (the flow)
     - -42.4 ps, 11 endpoints
     - -237.2
     - +18.4 ps before, -42.4 ps after
   * - margin 10 ps (eco-13a)
     - -45.4 ps at ``u_recoder.crc_delta[14]``, 5 endpoints
     - -107.7
     - +18.4 ps before and after
   * - margin 25 ps, then margin 0 (eco-13b)
     - -17.5 ps, 6 endpoints
     - -45.1
     - +18.4, -42.4, then -17.5 ps

Before the repair the worst setup was -25.0 ps at ``u_recoder.crc_delta[4]``.
So in every variant ``repair_timing`` ended with a worse worst slack than it
started from, while it lowered TNS. With the margin of 25 ps, the path from
``d2d_wr_valid`` into ``u_flow.write_gate_enable`` went from +18.4 to
-42.4 ps in the repair's view, and a second pass at margin 0 took it back
to -17.5 ps in 9 minutes. The path runs from the port at x = 202 um on the
south edge over about 150 um of wire to the ``u_flow`` logic near x = 80 um
(``place8611``, a BUFx6f at the end of that wire, reads 139 ps). The
repair times the nets that it changes from placement estimates with twice
the wire resistance, and a changed net on such a path looks worse than its
routed wires. Whether that explains the loss was not traced.

Run fresh-03's routed first round read -38.6 ps, and a trial of the
threshold step on it closed setup at +10.1 ps (run fresh-04), so commit
428a784 stops the rounds on such a trial and leaves the margins alone.
The second pass at margin 0 is a candidate for a later change, which needs a
routed round to judge.
