Run clean-03: the ECO and sign-off of a build from synthesis, with the shift hold fix
=====================================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in the fresh clone
of run clean-01 (``/var/cache/ect-clean``, pulled to commit b8a3e1e), on
14 threads, from 21:27 to 01:52 UTC. Make found synthesis through routing
built by run clean-01 with the same inputs, and reran the ECO stage from
its shift pass, since ``flow/eco.tcl`` had changed (commit bb2a999), then
the views, the sign-off run and the own checks. With run clean-01, every
stage of this build ran from committed files in a clean checkout, in two
make calls. The sign-off verdict::

  PASS  slack        45 of 45 items passed, 544 s
  SIGNOFF PASS ect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

One own check missed, so ``make signoff`` ended with ``Error 1``::

  MISS  func slow: insertion 350.1 ps, limit 350
  own-checks: FAIL ECT_DB=build/ect/6_final.odb ECT_THREADS=14 openroad -exit -no_init scripts/clock_report.tcl

Every other own check passed. The build is not signed off by the
project's bar (every own check passing), and it is not a release.
``--record`` wrote its figures to the clone's ``runs/signoff.csv``, which
was not brought back: ``runs/signoff.csv`` keeps release 1.1's figures.

ECO rounds
----------

Round 1 and round 2 ended where they did in run clean-02 (the router gave
the same result on the same input and thread count). Round 3 with the
shift hold fix ended where run eco-11 did.

.. list-table::
   :header-rows: 1

   * - Step (func setup at the slow corner after the step's route)
     - clean-02
     - clean-03
   * - shift pass
     - 250 cells added
     - 250 cells added
   * - round 1
     - -43.9 ps, 3 endpoints
     - -43.9 ps, 3 endpoints
   * - round 2
     - -5.3 ps, 4 endpoints
     - -5.3 ps, 4 endpoints
   * - round 3 with its shift hold repair
     - -22.3 ps, 7 endpoints (138 shift hold buffers)
     - +9.0 ps (138 shift hold buffers, 1,288 nets protected)
   * - threshold step
     - -4.8 ps, 1 endpoint (6 swaps)
     - +12.0 ps (3 swaps)

The round 3 log::

  eco func3: 1288 nets on func setup paths under 50 ps listed (349 s)
  eco func3 shift hold: 1288 nets of short func setup paths protected (144 s)
  eco func3 shift hold: 138 cells added, 0 resized, 0 moved (166 s)
  eco func3 shift hold: after: setup 5787.1 ps on 0 endpoints, tns 0.0 ps, hold 3.6 ps on 0 endpoints, 0 slew and 0 capacitance violations (3545 s)
  eco vt find: before: setup 9.0 ps on 0 endpoints, tns 0.0 ps, hold 3.6 ps on 0 endpoints (171 s)
  eco vt func: with the swaps: setup 12.0 ps on 0 endpoints, tns 0.0 ps, hold 3.6 ps on 0 endpoints (172 s)

The protected-net check (``eco: hold repair changed N protected nets``)
did not fire. Each func round still printed the clock buffer line of
row E1 of *Design review* (``clock_entry_13_gate_8_1_cell ... 1 of 7
loads behind a new clock buffer``), and no such buffer was inserted.

The insertion miss
------------------

The latest sink is ``u_table.entry[40].stored[30]``, read with the slow
cells, the func constraints and the clock report's own extraction (a
read-only probe of the clock pins' arrivals on each layout)::

  clean-03:     u_table.entry[40].stored[30]$_DFF_P_/CLK 350.1 ps, next u_table.head[54]$_DFFE_PP_/CLK 339.2 ps
  release 1.1:  u_table.entry[40].stored[30]$_DFF_P_/CLK 347.5 ps, next u_table.head[50]$_DFFE_PP_/CLK 338.9 ps

The same register was the latest sink of release 1.1, at 347.5 ps, and
stands about 11 ps after every other sink in both layouts. It is one of
two loads of the entry gate copy ``clock_entry_40_gate_6_0_cell``
(ICGx4_ASAP7_75t_SL), 21.1 um from it; in run slew-01 its clock pin was
the block's second worst for slew at the typical corner (53.5 ps). The
round 3 route of this build put it 2.6 ps later than the kept build's,
over the limit by 0.1 ps.

A second probe on this build (``report_checks -format
full_clock_expanded`` to the register's D pin, slow cells, same
extraction) shows its clock path below the entry tap. The copy's branch
carries four trim buffers, and the copy drives this register and
``u_table.entry[40].stored[12]`` over a 15.4 fF net, so the far
register's wire adds 13.6 ps where the near one's adds 3.5 ps::

  1.0   10.5   34.6 1126.4 ^ clock_trim_1787_cell/Y (BUFx4f_ASAP7_75t_SL)
  0.8    7.2   13.5 1139.9 ^ clock_trim_1788_cell/Y (BUFx4f_ASAP7_75t_SL)
  0.8    7.2   12.7 1152.6 ^ clock_trim_1789_cell/Y (BUFx4f_ASAP7_75t_SL)
  1.6    9.0   13.7 1166.3 ^ clock_trim_4901_cell/Y (BUFx4f_ASAP7_75t_SL)
 15.4   48.7   24.6 1190.9 ^ clock_entry_40_gate_6_0_cell/GCLK (ICGx4_ASAP7_75t_SL)
        64.1   13.6 1204.5 ^ u_table.entry[40].stored[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

(cap fF, slew ps, delay ps, time ps; that report's capture path, whose
times differ from the clock report's late arrival by the early-path
delays). So the lateness is the trims, set for the copy's mean, plus the
one far register's wire, the same layout as row E1's register. The earliest sink moved the other way, from 276.1 to
271.9 ps (``u_wr_path.final_data[4]``), so skew rose from 71.5 to
78.2 ps against 80 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run signoff-08)
     - clean-02
     - clean-03
   * - Func setup, slow, typical, fast
     - +11.0, +115.5, +165.2 ps
     - -4.3, +95.1, +151.0 ps
     - +12.0, +115.1, +164.9 ps
   * - Func hold, slow, typical, fast
     - +19.0, +16.2, +6.1 ps
     - +19.2, +15.9, +5.3 ps
     - +18.1, +15.3, +3.6 ps
   * - Shift hold, slow, typical, fast
     - +8.5, +13.8, +6.1 ps
     - +8.6, +15.4, +4.6 ps
     - +10.2, +14.7, +3.6 ps
   * - Clock-pin slew, typical
     - 59.6 ps
     - 59.4 ps
     - 59.1 ps
   * - Insertion and skew, slow (clock report)
     - 347.5 ps, 71.5 ps
     - 348.0 ps, 71.3 ps
     - **350.1 ps (limit 350)**, 78.2 ps
   * - Insertion and skew, fast
     - 229.6 ps, 49.1 ps
     - not recorded
     - 232.7 ps, 55.8 ps
   * - Port registers from the mean, slow and fast (limit 35 ps)
     - 28.6, 17.5 ps
     - 28.7, 18.7 ps
     - 33.0, 21.2 ps
   * - Mgmt tree from the core mean in shift, slow and fast
     - +15.1, -11.9 ps
     - +13.9, -13.0 ps
     - +14.2, -12.6 ps
   * - Gated share, SLVT share
     - 99.0%, 16.2%
     - 99.0%, 16.2%
     - 99.0%, 16.2% (13,013 of 80,289 cells)
   * - Power, IR drop
     - 126.5 mW, 1.59%
     - 126.4 mW, 1.59%
     - 126.4 mW, 1.59%
   * - Wire
     - 786.6 mm
     - 786.4 mm
     - 786.4 mm
   * - DRC (judged), router rules, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0 (30,427 markers in 14 rules that stock blocks break too), pass, pass

Own checks: the clock report missed insertion (above) and passed every
other limit (trunk spread 22.1 and 18.2 ps, gated share 99.0% of 12,650
``core_clk`` flops); the floorplan check passed (starting utilization
50.8%), utilization 61.0%, 16 chains flushed with the longest at 945
flops, read latency 5 cycles, and the four-state reset simulation
passed. The per-tap lines are in the clone's ``build/ect/clock_report.txt``.

.. image:: pictures/clean-03.png
   :width: 100%

What it shows
-------------

The shift hold fix works on a build from synthesis: setup closed at
+12.0 ps and every sign-off check passed. The clock insertion limit now
decides the verdict. Release 1.1 met it by 2.5 ps and this build misses
it by 0.1 ps, at one table register that stands 11 ps after the rest.
Its clock net is driven by the gate copy itself, with no useful-skew
buffer between, but this run did not trace whether the 2.6 ps came from
the routed wires or from a cell that the ECO changed upstream. The next step is at that register's
clock: take one trim off this copy's branch (about 13 ps each) or
size the copy up (run slew-01 measured a copy's registers 2 ps earlier
at the slow corner for one size up) or move the register to its copy,
in the ECO's clock edit, which needs a new ECO run of about 3.5 hours.
