Run signoff-04: the whole sign-off run on run route-04 as routed
================================================================

``signoff run signoff/ect.toml -D build=build/ect-r4 --out
build/signoff-04`` at commit b0a496c with that commit's pending list, on
run route-04's routed database without the ECO: ``flow/final.tcl`` and
``flow/corner_views.tcl`` wrote its GDS and views in a build folder of
their own, and ``scripts/check_views.py`` read them back. It is not a
``make signoff`` run and was not recorded. It ran beside the ECO's
detailed route (run eco-06) and took 38 minutes. Its verdict::

  SIGNOFF FAIL ect (not signed off): 23 passed; failed: routing, drc, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``routing`` and ``drc`` failed only because nothing failed under their
pending rows, which the later commit removes, and ``record`` because the
setup slack (-25.3 ps) differs from the recorded -77.6 ps of run
signoff-03 by more than its tolerance; a recording run takes the new
figures.

.. image:: pictures/signoff-04.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-03 (eco-03)
     - signoff-04 (route-04, no ECO)
   * - Func setup, slow
     - -77.6 ps, 49 endpoints, TNS -1.37 ns
     - -25.3 ps, 37 endpoints, TNS -0.36 ns (``u_wr_path.in_data[65]`` to ``u_wr_path.raw_rs_check[26]``)
   * - Func setup, typical and fast
     - +106.3 ps and +157.4 ps
     - +110.7 ps and +161.3 ps
   * - Func hold, fast
     - -22.7 ps, 1 endpoint
     - -3.7 ps, 8 endpoints (``u_table.result[14]`` to the log macro's ``wd_in[8]``)
   * - Shift hold
     - -22.7 ps at the fast corner, 17 endpoints
     - -40.7 ps fast (27 endpoints), -25.5 ps typical, -29.1 ps slow, from ``u_reg_port.req_toggle`` into ``u_regs.u_request_sync.first``; the ECO's shift pass trims the mgmt tree and repairs these
   * - Shift removal
     - pass
     - -17.6 ps slow, -7.5 ps typical, -1.7 ps fast, ``mgmt_rst_n`` to ``u_mgmt_reset_sync``
   * - Slew over 320 ps
     - 3 pins slow (426.4 ps), 1 fast
     - 6 pins slow (353.5 ps at ``_103739_/A``), 53 fast (340.1 ps)
   * - Clock-pin slew, typical
     - 72.3 ps on 20 pins
     - 61.1 ps on 8 pins (``u_recoder.data_delta[237]``)
   * - DRC, judged rules
     - 6 (M6.W.3, M7.W.3 on trunk jogs)
     - 0 (58 of 288 windows)
   * - Router rules
     - 1 marker
     - 0
   * - LVS
     - pass
     - pass
   * - Wire, vias
     - 786.4 mm, 957,745
     - 786.7 mm, 956,379
   * - Power, IR drop
     - 126.2 mW, 1.59%
     - 126.2 mW, 1.59%
   * - Bench, mutants, coverage, gatesim, equiv, crossings, sdc
     - pass
     - pass (lines 99.4%, branches 99.2%, mutants 100% and 100%)

The own clock report on the same database (``scripts/clock_report.tcl``
with ``ECT_DB`` set to it):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-03
     - route-04
   * - Insertion, slow and fast
     - 351.4 ps (miss) and 233.7 ps
     - 347.4 ps and 229.2 ps (pass, limit 350)
   * - Skew, slow and fast
     - 75.0 and 52.7 ps
     - 75.6 and 51.1 ps
   * - Trunk spread, slow and fast
     - 18.1 and 17.6 ps
     - 24.2 and 26.0 ps
   * - Port registers from the mean, slow and fast
     - 29.2 and 17.6 ps
     - 32.0 and 18.9 ps
   * - Mgmt tree in shift, slow and fast
     - +13.1 and -13.7 ps
     - -28.1 ps and -38.4 ps (miss, limit 35); the ECO's shift pass trims it
   * - Gated share, SLVT share
     - 99.0%, 15.0%
     - 99.0%, 14.9%

The other own checks were not run on this database.
