Run fresh-19: release 1.4 signed off
====================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit fb954ac beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh19-build``), on 14 threads, started at 23:47 UTC on
2026-12-31. Nothing was kept from another build. The commits that followed
while it ran (records, documents and CI run ci-33) changed no stage input and
no sign-off input. CI run ci-33 ran beside its first stages at a lower
priority.

Its flow differs from run fresh-16's by commits 4c9fb59 and de4dbcf: the
routing stage splits a leaf-tree net whose wire delay on the global routes
exceeds 20 ps (``flow/clock_split.tcl``), and the ECO routes every trunk net
again with any clock net that loses its wires. Commit fb954ac took the rows
``ect:clocks`` and ``ect:routing`` out of ``signoff/pending``, which then held
``log_pop_on_mgmt_reset`` and the own clock check's three rows of run
fresh-16. Up to the clock tree the build repeated run fresh-16.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis, floorplan
     - 23:51
     - as in run fresh-16
   * - placement and scan
     - 00:02
     - the farthest fenced capture register 10.1 um from its pin
   * - clock tree
     - 00:07
     - setup -12.3 ps, hold +8.6 ps, as in run fresh-16
   * - global route
     - 00:23
     - overflow 0; ``clknet_1_0__leaf_clock_write_tap_6`` took 39.6 ps of wire delay, and 5 of its 14 leaf buffers moved to ``clkbuf_split_1`` at (149.1, 13.9) um: their registers from 340.5 to 309.1 ps, those left on the net 306.0 ps, no trim; after the repairs setup +17.3 ps, hold -1.2 ps
   * - detailed route
     - 01:02
     - 0 violations
   * - ECO: func list, shift pass
     - 01:09
     - func on the routed database -118.8 ps on 61 endpoints (tns -2,137.0 ps), the worst path from ``u_flow.head_read_address[1]`` through its fan-out buffers to ``u_table.head[5]``; shift hold from -39.2 ps to +3.9 ps
   * - ECO func round 1
     - 02:03
     - 14 flops behind 13 skew buffers; routed 0 violations: func setup -69.3 ps (tns -1,259.5 ps), func and shift hold +0.8 ps, clock-pin slew 46.6 ps
   * - ECO func round 2
     - 02:45
     - 1 flop behind 1 skew buffer; routed 0 violations: func setup -80.5 ps, hold +3.6 ps; worse than round 1, which is kept
   * - ECO func round 3
     - 03:26
     - from round 1 again, the same result as round 2; round 1 is kept, margins open (hold +0.8 ps under the 2 ps margin)
   * - threshold step
     - 03:30
     - 327 swaps; func setup +10.0 ps, func and shift hold +0.8 ps
   * - latest-sink step
     - 03:37
     - latest sink ``u_table.entry[90].stored[15]`` at 340.2 ps; its gate's trim was left on (shift hold margin), 0 trims taken off, no route; setup +10.0 ps, hold +0.8 ps
   * - GDS and views
     - 03:38
     - written and read back
   * - sign-off and own checks
     - 03:58
     - ``SIGNOFF PASS ect: 28 passed``; every own check passed; make ended with status 0

On the routed database before the ECO, extracted, the latest ``core_clk``
sink was ``u_table.head[11]`` at 336.9 ps and no sink was later than 340 ps;
``u_wr_path.mc_wr_data[237]`` read 326.0 ps, against 372.9 ps on run
fresh-15's routed database and 376.5 ps at run fresh-16's sign-off.

Every ECO route ended with 0 violations on its first attempt and no DRT-1231
restart, so the route recovery (and the trunk's second route with it) was not
called in this build; the latest-sink step took no trim, so its route with
the trunk did not run either (run insertion-trunk-01 ran it on run fresh-16's
database).

Sign-off
--------

``signoff run signoff/ect.toml --record``::

  PASS  lock, placement, size, structure, grid, design, crossings, bench,
        macros, equiv, coverage, parasitics, electrical, corners, slack
        (45 of 45), lvs, rtl, power, ir, mutants, drc, routing (6 of 6),
        gatesim, exceptions, clocks (13 of 13), constrained, sdc, goals
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: func setup +10.0 ps at the slow corner (``u_ingress.line[354]`` to
``u_host_encode.upper_state[11]``), +133.1 ps typical, +195.3 ps fast; hold
+0.8 ps at the fast corner in both modes (``u_ingress.line[302]`` into
``u_buffer.ram[5]``'s ``wdata_in[14]``), +25.5 ps slow and +16.4 ps typical in
func; port skew 27.5 ps slow, 22.6 ps typical, 20.5 ps fast against 45.45 ps;
clock-pin slew 46.6 ps at the typical corner; power 127.1 mW; IR drop 1.60%
(11.2 mV); 61,985 synthesized cells, 81,126 placed cells, cell area
12,305.0 um2, wire length 785,788 um. ``--record`` wrote them to the clone's
``runs/signoff.csv``, which commit 83928a0 took over.

Own checks
----------

The clock report read 0 misses::

  pass  func slow: insertion 340.2 ps, limit 350
  pass  func slow: skew 56.9 ps, limit 80
  pass  func fast: insertion 228.8 ps, limit 350
  pass  func fast: skew 44.3 ps, limit 80
  pass  func slow: trunk spread 12.4 ps, limit 30
  pass  func fast: trunk spread 15.7 ps, limit 30
  pass  func slow: 2412 port registers within 30.9 ps of the mean 314.2 ps (worst u_ingress.line[502]$_DFF_P_/CLK), limit 35
  pass  func fast: 2412 port registers within 22.6 ps of the mean 207.0 ps (worst u_ingress.line[502]$_DFF_P_/CLK), limit 35
  pass  shift slow: mgmt tree 63 sinks, 469.8 to 477.6 ps, mean 474.7 ps, +7.5 ps from the core_clk registers' mean, limit 35
  pass  shift fast: mgmt tree 63 sinks, 288.5 to 296.0 ps, mean 293.2 ps, -19.1 ps from the core_clk registers' mean, limit 35
  pass  gated share 99.0% (12529 of 12651 core_clk flops), at least 90%
  pass  SLVT share 13.7% (11054 of 80544 cells), at most 32%

with the same skew, spread and port figures in shift. The floorplan check
passed; utilization 61.2% outside the macros and halos; the scan shift
flushed all 16 chains (longest 945 flops) through the final netlist; the
read latency at the ports of the final netlist is 5 cycles; the four-state
reset check passed.

Picture
-------

The final database drawn by ``scripts/layout_picture.tcl`` (``make
layout-picture``'s script, run by hand on the build after the verdict):

.. image:: pictures/fresh-19-layout.png
   :width: 100%

Weaknesses
----------

* Hold at the fast corner is +0.8 ps, into ``u_buffer.ram[5]``'s
  ``wdata_in[14]``; the ECO kept round 1, which ended under its 2 ps hold
  margin, since rounds 2 and 3 read worse setup.
* The ``head_read_address`` fan-out paths read -118.8 ps on the routed
  database and closed only through the skew buffers and 327 threshold swaps.
* The latest sink, 340.2 ps, is 9.8 ps under the insertion limit; the
  entry gate behind it kept its trim, whose removal would have left shift
  hold under the step's 5 ps margin.
