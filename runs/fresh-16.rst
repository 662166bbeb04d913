Run fresh-16: release 1.4's build to a verdict, with the ECO route recovery
============================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 51dd58a beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh16-build``), on 14 threads, started at 16:30 UTC on
2026-12-31. Commit b0fd5b4, which followed while it ran, changed no stage
input (it added a CI test, a script of its own and documents), so the build is
that of commit b0fd5b4 as well. Nothing was kept from another build. CI run
ci-31 ran beside it at a lower priority from 16:41 to 16:49.

The flow differs from run fresh-15's by commit b758b51 (the ECO shift pass
holds the nets of short func setup paths untouched) and commit 51dd58a (an
ECO route that leaves violations routes the nets that its report names again
in the same session; a latest sink over 350 ps is printed as a miss and the
build goes on). Up to the routed database it repeated run fresh-15.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis, floorplan
     - 16:33
     - as in run fresh-15
   * - placement and scan
     - 16:42
     - the farthest fenced capture register 10.1 um from its pin; setup +1.0 ps after the placement's repair, ideal clocks
   * - clock tree
     - 16:48
     - ``scan restitch: no input pin outside the chains changed its net``; setup -12.3 ps, hold +8.6 ps, as in run fresh-15
   * - global route
     - 17:04
     - overflow 0; setup +23.4 ps, hold +0.1 ps, as in run fresh-15
   * - detailed route
     - 18:00
     - 0 violations
   * - ECO: func list, shift pass
     - 18:06
     - func on the routed database -60.4 ps on 59 endpoints (tns -1,303.6 ps); 1,898 nets of func paths under 50 ps held; shift hold from -42.6 ps on 226 endpoints to +0.5 ps, 1,000 cells added
   * - ECO func round 1
     - 19:00
     - before -59.9 ps (tns -1,289.9 ps); 11 flops behind 10 skew buffers, 96 cells, shift hold 55 cells; routed 0 violations: func setup -45.6 ps (tns -775.8 ps), func hold -2.4 ps, shift hold -4.4 ps, clock-pin slew 48.2 ps
   * - ECO func round 2
     - 19:47
     - 6 flops behind 6 skew buffers, 120 cells; shift hold 193 cells, one of them a BUFx2 at ``u_flow.read_enable_q``'s data pin; routed 0 violations: func setup -42.8 ps (tns -626.2 ps), hold -7.2 ps in both modes; it misses hold, so no threshold trial and round 3 ran
   * - ECO func round 3
     - 20:33
     - 1 flop behind 1 skew buffer, 96 cells; shift hold 4 cells; routed 0 violations on the first route: func setup -36.0 ps (tns -539.1 ps), hold +5.1 ps in both modes, clock-pin slew 49.0 ps; the threshold trial read +10.0 ps, margins met
   * - threshold step
     - 20:38
     - 235 swaps; func setup +10.0 ps, func and shift hold +5.1 ps
   * - latest-sink step
     - 21:00
     - latest sink 375.7 ps before the step; 31 trims taken off ahead of entry gates; the route of their nets stopped once on DRT-1231 (a scan pin of ``u_table.entry[68].stored[43]``), and the second attempt left 0 violations; after extraction func setup +10.1 ps, hold +5.1 ps; ``MISS: latest sink u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 376.5 ps, over the limit of 350 ps; 27 clock pins over it``, and the build went on
   * - GDS and views
     - 21:04
     - written and read back
   * - sign-off and own checks
     - 21:26
     - ``SIGNOFF FAIL ect (not signed off): 26 passed; failed: routing; open: clocks``; own checks: the clock report failed, the other five passed

The reported failure of commit cbe8693 on two other machines was a
violation left by the route of round 3's shift-hold session. Here every
ECO route, that one included, ended with 0 violations without it (the
latest-sink step's route after one DRT-1231 restart), so the new recovery
was not called in this build; it was run only against the
stand-in router of run eco-route-test-01.

::

  eco pick 3: round 3 routed: func setup -36.0 ps (tns -539.1), func hold +5.1 ps, shift hold +5.1 ps, clock-pin slew 49.0 ps with 0 clock drivers over the target
  eco pick 3: with the threshold swaps, round 3 reads func setup +10.0 ps and func hold +5.1 ps in the repair's view; margins met
  eco insertion func: MISS: latest sink u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 376.5 ps, over the limit of 350 ps; 27 clock pins over it (76 s)

Sign-off
--------

``signoff run signoff/ect.toml --record``, with ``signoff/pending`` of
commit b0fd5b4 (``log_pop_on_mgmt_reset``, ``core_clk_insertion_delay``,
``ect:clocks``)::

  PASS  equiv, rtl, gatesim, crossings, bench, coverage, mutants, power, ir,
        slack (45 of 45), electrical, lvs, drc, corners, parasitics, sdc,
        constrained, exceptions, placement, size, structure, grid, design,
        macros, goals, lock
  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M6: 12 in .../routing/violations.txt
  OPEN  clocks       10 of 13 items passed
          fail port_skew/func/SS/core_clk: 0.058119 ns (at most 0.04545), u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 0.3501, mean 0.292; 10 of 2432 port registers over
          fail port_skew/func/TT/core_clk: 0.054936 ns (at most 0.04545), ...
          fail port_skew/func/FF/core_clk: 0.052605 ns (at most 0.04545), ...
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ect (not signed off): 26 passed; failed: routing; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: func setup +10.1 ps and hold +5.1 ps at sign-off
(``setup_slack_ns`` 0.010111, ``hold_slack_ns`` 0.005143), power 127.1 mW,
cell area 12,306.6 um2, 61,985 synthesized cells, 81,152 placed cells,
wire length 786,157 um. ``--record`` wrote them to the clone's
``runs/signoff.csv``; they are not committed, since the layout is not
signed off and the file keeps release 1.3's figures.

All twelve routing markers lie on M6 between 141 and 150 um in x and 56.5
and 57.1 um in y, each between the input net of a clock trim (``clock_trim_1002``,
``1050``, ``3061``, ``3636``, ``3855``, ``4563``, ``4676``) and a kept clock wire
(``clock_ungated``, ``clock_read_spine2_1``, ``clock_buffer_entry_gate``).
Each of those trim nets is one that the latest-sink step took off and routed
again (``net clock_trim_N loses its wires`` in its log), beside the trunk
wires that it kept, and the router reported 0 violations. In run fresh-15
and in release 1.3's build the step took no trim, so it routed nothing. The
ECO rounds route the trunk nets again with the signal nets for the same
reason (run eco-06 and run signoff-05); the latest-sink step does not.

With the ``signoff/pending`` of commit 851f27f, which lists ``ect:routing``
and the new figures, ``signoff run signoff/ect.toml --only routing,clocks``
with an ``--out`` folder of its own, on the same build, gave::

  OPEN  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M6: 12 in .../routing/violations.txt: clock_buffer_entry_gate and clock_trim_3636 at 145.500 56.512 um, ...
  OPEN  clocks       10 of 13 items passed
  SIGNOFF PARTIAL ect (not signed off): 0 passed; open: routing, clocks; not run: ...

so each of the two failures now lies under its pending row; the whole run
was not repeated with that file.

Own checks
----------

``scripts/clock_report.tcl`` failed::

  MISS  func slow: insertion 376.5 ps, limit 350
  MISS  func slow: skew 85.4 ps, limit 80
  MISS  func fast: skew 80.7 ps, limit 80
  MISS  func slow: 2412 port registers within 59.9 ps of the mean 316.5 ps (worst u_wr_path.mc_wr_data[237]$_DFF_P_/CLK), limit 35
  MISS  func fast: 2412 port registers within 55.0 ps of the mean 208.9 ps (worst u_wr_path.mc_wr_data[237]$_DFF_P_/CLK), limit 35
  pass  func fast: insertion 263.9 ps, limit 350
  pass  func slow: trunk spread 5.0 ps, limit 30
  pass  shift slow: mgmt tree 63 sinks, 469.6 to 477.4 ps, mean 474.5 ps, +5.0 ps from the core_clk registers' mean, limit 35
  pass  gated share 99.0% (12529 of 12651 core_clk flops), at least 90%
  pass  SLVT share 13.4% (10767 of 80570 cells), at most 32%

with the same skew and port-register misses in shift. The floorplan check,
utilization (61.2% outside the macros and halos), the scan shift, the read
latency and the four-state reset check passed.

Picture
-------

The final database drawn by ``make layout-picture``; 81,152 standard cells
without fill, decap and taps:

.. image:: pictures/fresh-16-layout.png
   :width: 100%

What is open
------------

Release 1.4 is not signed off. ``make signoff`` reached its verdict and
then stopped with ``make: *** [Makefile:321: signoff] Error 1``, make's
exit status 2, since both the sign-off run and the own checks failed: sign-off failed ``routing`` (the latest-sink step's
route beside kept trunk wires) and its ``clocks`` failure is on the pending
list, and the own clock check missed insertion delay, skew and the port
registers' spread, all on the late leaves of the write region's tap 6 that
run fresh-15 described. Each miss is in ``signoff/pending`` with its figure.
No fix for either cause was made or tried in this run.
