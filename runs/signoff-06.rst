Run signoff-06: the whole sign-off run on run eco-09
====================================================

``signoff run signoff/ect.toml --record`` on run eco-09's layout in
build/ect, at commit 072ebc5 with that commit's pending list, after ``make
views`` had built its GDS and views (``check_views: PASS``); ``make
own-checks`` ran beside it. These are the two steps that ``make signoff
SIGNOFF_ARGS=--record`` runs one after the other; they ran side by side
for time. The build was not made from a clean checkout: its stages up to
the ECO's second round come from earlier commits and were adopted (runs
eco-07 to eco-09 say how). The sign-off run took 34 minutes and wrote its
figures to ``runs/signoff.csv``. Its verdict::

  SIGNOFF OPEN ect (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes except ``slack``, which stands under its pending row:

::

  OPEN  slack        44 of 45 items passed, 411 s
          fail setup/func/SS: -0.003918 ns (at least 0), u_flow.head_read_address[1]$_SDFF_PP0_/QN to u_table.head[26]$_DFFE_PP_/D; 2 of 27540 endpoints miss, by 0.006925 ns in all
  PASS  clocks       13 of 13 items passed, 1805 s
          pass slew/func/TT 59.638 ps (at most 60), u_table.entry[13].stored[22]$_DFF_P_/CLK; 0 of 12713 pins over
  PASS  routing      6 of 6 items passed, 992 s
  PASS  drc          3 of 3 items passed, 1011 s
          note: the deck ran on 58 of the die's 288 windows; --seed draws others

.. image:: pictures/signoff-06.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-05 (eco-06)
     - signoff-06 (eco-09)
   * - Func setup, slow
     - -37.6 ps, 28 endpoints, TNS -0.48 ns
     - -3.9 ps, 2 endpoints, TNS -6.9 ps (``u_flow.head_read_address[1]`` to ``u_table.head[26]`` and ``u_table.head[9]``)
   * - Func setup, typical and fast
     - +113.0 and +164.8 ps
     - +115.5 and +165.2 ps
   * - Func hold, slow, typical, fast
     - pass
     - +19.0, +16.2 and +6.1 ps
   * - Shift hold, slow, typical, fast
     - -3.0 ps at the fast corner, 3 endpoints
     - +8.5, +13.8 and +6.1 ps
   * - Shift removal, slow, typical, fast
     - -1.4 ps at the fast corner
     - +48.1, +32.7 and +22.3 ps
   * - Clock-pin slew, typical
     - 60.7 ps on 1 pin
     - 59.6 ps, no pin over
   * - Router rules
     - 129 spacing markers beside the trunk
     - pass
   * - DRC, judged rules
     - 0 (58 of 288 windows)
     - 0 (58 of 288 windows)
   * - Electrical
     - pass
     - pass, 13 of 13 items
   * - Power, IR drop
     - 126.2 mW, 1.59%
     - 126.5 mW, 1.59% (11.1 mV on VSS at ``u_buffer.ram[3]``)
   * - Wire
     - 784.5 mm
     - 786.6 mm
   * - LVS, gatesim, mutants, equiv, rtl, bench, coverage, crossings, sdc, constrained, exceptions
     - pass
     - pass

The two misses are the table's read selection, as in every run since
run signoff-03: the address bit fans out over the table through a buffer
tree, and the path crosses from the ungated spine to the buffer region's.
Run eco-08 delayed the clock of five of the table's head flops by one
buffer, which took that round's worst path from -19.6 to -6.0 ps in its
view; run eco-09's skew step found no other flop within its bounds, and
its route moved the two paths to -3.9 and -3.0 ps.

The own checks (``make own-checks``) all passed:

* ``scripts/clock_report.tcl``: insertion 347.5 ps slow and 229.6 ps fast
  (limit 350), skew 71.5 and 49.1 ps, trunk spread 20.9 and 16.3 ps, port
  registers within 28.6 and 17.5 ps of the mean, mgmt tree in shift +15.1
  and -11.9 ps, gated share 99.0%, SLVT share 16.2%;
* ``scripts/check_floorplan.tcl``: pass, starting utilization 50.8%;
  ``scripts/utilization.tcl``: 61.1% of the area outside the macros and
  halos;
* ``scripts/scan_shift.py``: 16 chains, 12,705 flops, longest 945, PASS;
* ``scripts/read_latency.py``: 5 cycles against 10, PASS;
* ``scripts/reset_xcheck.sh``: 543 core_clk cycles, 0 errors, PASS.

Not run: a DRC with ``--seed`` on other windows, and ``signoff run
--release`` (the block is not signed off).
