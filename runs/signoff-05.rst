Run signoff-05: the whole sign-off run on run eco-06
====================================================

``signoff run signoff/ect.toml --record`` on run eco-06's layout in
build/ect, at commit cbd2dbd with that commit's pending list, after ``make
views`` had built its GDS and views (``check_views: PASS``); ``make
own-checks`` ran beside it. These are the two steps that ``make signoff
SIGNOFF_ARGS=--record`` runs one after the other; they ran side by side
for time. The sign-off run took 25 minutes and wrote its figures to
``runs/signoff.csv``. Its verdict::

  SIGNOFF FAIL ect (not signed off): 25 passed; failed: routing; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` failed because its markers were new and had no pending row at
that commit; ``slack`` and ``clocks`` stood under theirs.

.. image:: pictures/signoff-05.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-04 (route-04, no ECO)
     - signoff-05 (eco-06)
   * - Func setup, slow
     - -25.3 ps, 37 endpoints, TNS -0.36 ns
     - -37.6 ps, 28 endpoints, TNS -0.48 ns (``u_flow.head_read_address[1]`` to ``u_table.head[0]``)
   * - Func hold
     - -3.7 ps at the fast corner, 8 endpoints
     - pass
   * - Shift hold, fast
     - -40.7 ps, 27 endpoints
     - -3.0 ps, 3 endpoints (``mc_rd_data[546]`` into ``u_ingress.line[546]``)
   * - Shift removal, fast
     - -1.7 ps (``mgmt_rst_n``, -17.6 ps slow)
     - -1.4 ps (``core_rst_n`` to ``u_core_reset_sync``), slow and typical pass
   * - Electrical
     - 6 pins over 320 ps slow, 53 fast
     - pass, 13 of 13 items
   * - Clock-pin slew, typical
     - 61.1 ps on 8 pins
     - 60.7 ps on 1 pin (``u_table.entry[13].stored[22]``)
   * - DRC, judged rules
     - 0 (58 of 288 windows)
     - 0, pass
   * - Router rules
     - 0
     - 120 Metal_Spacing on M6 and 9 on M7, nearly all between rerouted signal wires and kept trunk wires
   * - Func setup, typical and fast
     - +110.7 and +161.3 ps
     - +113.0 and +164.8 ps
   * - Power, IR drop
     - 126.2 mW, 1.59%
     - 126.2 mW, 1.59%
   * - Wire, vias
     - 786.7 mm, 956,379
     - 784.5 mm, 924,813
   * - LVS, gatesim, mutants, equiv, bench, coverage, crossings, sdc
     - pass
     - pass

The router-rule markers lie beside the trunk nets that keep their wires
in the ECO (``u_gate_write.gated_clock`` 56, ``read_clock`` 28,
``clock_buffer_entry_tap_6`` 9, ``clock_ungated_spine2_1`` 6 and others).
The ECO's own detailed route ended with 0 violations, and route-04, which
routed trunk and signal nets in one session, had none, so the router of
the ECO session most likely held the kept three-times-wide wires to a
narrow wire's spacing. That was not traced, and the row ``ect:routing``
was added to the pending list after this run.

The own checks (``make own-checks``) all passed:

* ``scripts/clock_report.tcl``: insertion 348.3 ps slow and 229.8 ps fast
  (limit 350), skew 75.3 and 50.9 ps, trunk spread 24.7 and 26.8 ps, port
  registers within 31.7 and 18.8 ps of the mean, mgmt tree in shift +13.9
  and -12.7 ps, gated share 99.0%, SLVT share 14.9%;
* ``scripts/check_floorplan.tcl``: pass; ``scripts/utilization.tcl``:
  60.8% of the area outside the macros and halos;
* ``scripts/scan_shift.py``: 16 chains, 12,705 flops, longest 945, PASS;
* ``scripts/read_latency.py``: 5 cycles, limit 10, PASS;
* ``scripts/reset_xcheck.sh``: PASS.
