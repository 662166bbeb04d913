Run signoff-03: the whole sign-off run on run eco-03
====================================================

``make signoff SIGNOFF_ARGS=--record`` on round 1 of run eco-03 in
build/ect, at commit 94dbe49 with the pending list of that commit. The
views of the same layout were built by ``make views`` before
(``check_views: PASS``), and the build adopted the ECO and views stages with
``make -t eco views``, since the committed ECO stage differs from the one
that made the layout (*Run eco-03*). The sign-off run took 30 minutes, and make ended with an error because the clock report failed (below). Its
verdict::

  SIGNOFF OPEN ect (not signed off): 23 passed; open: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stands under a row of signoff/pending. The run is in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-02 (eco-01)
     - signoff-03 (eco-03)
   * - Func setup, slow
     - -56.0 ps, 35 endpoints
     - -77.6 ps, 49 endpoints, TNS -1.37 ns (u_table.head[31] to u_recoder.crc_delta[14])
   * - Func setup, typical and fast
     - \-
     - +106.3 ps and +157.4 ps
   * - Func hold, fast
     - -22.6 ps, 1 endpoint
     - -22.7 ps, 1 endpoint (u_buffer.ram[7] wdata_in[4])
   * - Shift hold
     - -22.6 ps at the fast corner, 19 endpoints; -1.9 ps at the typical corner
     - -22.7 ps at the fast corner, 17 endpoints (the same macro input first); typical passes (+0.02 ps)
   * - Shift removal
     - -0.7 ps at the fast corner
     - pass
   * - Slew over 320 ps
     - 2 pins slow (377.5 ps), 18 fast (324 ps)
     - 3 pins slow (426.4 ps at _103294_/B), 2 typical, 1 fast (345.3 ps)
   * - Clock-pin slew at the typical corner
     - 62.7 ps, 22 pins over 60 ps
     - 72.3 ps, 20 pins over (u_table.entry[13].stored[22])
   * - LVS
     - fail, 9 shapes missing from the GDS
     - pass
   * - DRC
     - fail, V1.M2.EN.2 19,374 times and six more rules
     - 2 M6.W.3 and 4 M7.W.3 markers, on trunk jogs at twice the minimum width
   * - Router's rules
     - fail, 17 of 22 items
     - 1 Metal_Spacing marker on M6 (``control_clock`` against ``net18070``)
   * - Crossings, sdc
     - fail on the scan ports' func budget
     - pass
   * - Power, IR drop
     - 126.2 mW, 1.59%
     - 126.2 mW, 1.59%
   * - Wire, vias
     - 786.1 mm, 956,245
     - 786.4 mm, 957,745
   * - Utilization
     - 60.6%
     - 61.1% (sign-off's figure; 60.6% outside the macros and halos by ``scripts/utilization.tcl``)

The ECO's own extraction after its route gave the same slack as sign-off
(-77.6 ps setup, -22.7 ps hold), so the child session's parasitics and
sign-off's agree. What moved the slack is the ECO's repairs, which were
timed with no wires on the nets that they changed (*Run eco-03*).

Own checks
==========

The own checks ran on the same layout in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.tcl``
     - **fail**: func insertion 351.4 ps at the slow corner against 350 ps (348.4 ps in run eco-01); skew 75.0 and 52.7 ps, trunk spread 18.1 and 17.6 ps, port registers within 29.2 and 17.6 ps of the mean, mgmt tree in shift +13.1 and -13.7 ps from the core mean, gated share 99.0%, SLVT share 15.0% all pass
   * - ``scripts/check_floorplan.tcl``
     - pass
   * - ``scripts/utilization.tcl``
     - pass, 60.6%
   * - ``scripts/scan_shift.py``
     - pass, 16 chains, every one flushed through the routed netlist
   * - ``scripts/read_latency.py``
     - pass, 5 cycles from the controller port to the adapter port in the routed netlist, against 10
   * - ``scripts/reset_xcheck.sh``
     - pass, 543 core_clk cycles checked, 0 errors

The insertion grew by 3.0 ps from run eco-01. Run eco-03's route took the
wires off 333 nets that its stuck report named, among them the roots of
two read-region taps (``clknet_0_clock_read_tap_5`` and ``_6``), and
routed them again, and the two larger clock drivers were moved by
legalisation. The stage now keeps clock nets' wires unless a violation
names no other net. Neither change has a routed result yet.
