Runs eco-log-01 to eco-log-05: the log removal ECO on release 1.3's layout
==========================================================================

The log removal ECO (*Log removal ECO*) was tried on a copy of run fresh-07's build, whose final database equals run fresh-06's, the layout of release 1.3. Each trial ran ``flow/eco_log.tcl`` in mode ``edit`` on 14 threads from ``build/ect/6_final.odb``, with the plan that ``flow/eco_log_plan.py`` wrote from that database and the patched RTL synthesized with release 1.3's settings. The stage was run by hand, stage by stage, in the commands of ``make eco-log``, because the build's clock stage inputs had changed since commit 84d593d, so ``make`` would have rebuilt release 1.3 from the clock tree first.

Plan
----

The first plan compared the new netlist with the database by structure alone. Synthesis had mapped 1,670 register and macro pins anew, and only 20 of them differ in function on 4,096 biased random patterns: the 9 bits of ``LOG_COUNT``, the 8 of the read pointer, ``held_err`` and the two ID bits of ``held_rdata``. ``held_err`` differs only when the new mark register is set, which the patterns seldom reach, so a pin whose new logic reads a register that the database lacks counts as changed. A first check of the patterns, the release netlist against the release database, found only the 16 ``scan_out`` ports, which the layout stitches.

Run eco-log-01 copied the 20 cones with reuse by structure only: 144 gates and the mark register added, 110 cells removed, 245 nets to route. Later plans also reuse a database net of the same simulated values once Yosys proves it equal (15 of 16 candidates proved, one refused and copied), and prove the whole edit before writing the plan::

  eco log plan: 20 of 1670 pins differ in function on 4096 random patterns; the other 1650 keep their logic
  eco log plan: attempt 1, 112 gates, 16 nets reused by their values
  eco log plan: 15 of 16 net pairs proved equal
  eco log plan: attempt 2, 113 gates, 15 nets reused by their values
  eco log plan: 21 of 21 net pairs proved equal
  eco log plan: the edit's 21 changed register and macro pins proved equal to the new netlist
  eco log plan: 113 gates and 1 registers added, 98 cells removed, 114 new nets, 20 pins rewired

A search for single database nets whose replacement alone would fix the changed pins, judged on the same patterns, proposed 31 gates, and Yosys then refused 14 of its 21 pins, because the patterns seldom reach a removal. It was dropped, and the plan copies whole cones.

Route
-----

Every trial placed the new cells beside the log macro (x 3.1 to 11.4 um), in 5 um bins at x 15 to 20 um that were already 50% to 67% full. Every detailed route first stopped with DRT-1231 on two pins that the edit never touched (``u_table.entry[39].stored[31]`` SE and ``u_table.entry[82].stored[28]`` D), and the shared recovery took the wires off their cells' nets and routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added and removed
     - Violations left
   * - eco-log-01
     - cones copied by structure, cells at the mean of their connections
     - 145, 110
     - 297 after 64 iterations: 153 end-of-line keep-out, 96 shorts, 20 spacing, 16 end-of-line spacing, 12 cut
   * - eco-log-02
     - proven reuse by values, two free sites either side of each new cell
     - 114, 98
     - 228: 105 end-of-line keep-out, 91 shorts, 22 spacing, 10 cut, on M2 and M3
   * - eco-log-03
     - targets in bins over 45% moved to the nearest bin within 15 um at most 35% full (15 moved)
     - 114, 98
     - 212: 87 end-of-line keep-out, 101 shorts, 23 spacing, 1 cut
   * - eco-log-04
     - the 150 signal nets named in the violations lose their wires and the route runs again
     - 114, 98
     - 212 again after the first rip-up; stopped in the second
   * - eco-log-05
     - every signal net whose routing guides cross the box around the violations, widened by 2 um, loses its wires and the route runs again
     - 114, 98
     - 212 again after the first rip-up of 2,736 nets; stopped in the second

In the first three the violations sat in the same bins, at x 15 to 25 um and y 25 to 45 um, on M2 and M3, and the count did not move over the last 50 iterations. Moving 15 targets out of the fullest bins removed only 16 violations. Run eco-log-04's first route ended with the same 212 as run eco-log-03. Of them, 137 were between two older nets, 61 between an older net and a new one, 8 on the new nets alone, 2 between a net and a new cell and 4 on a supply rail, so the router does not resolve conflicts among the older wires that it must pass. Taking the wires off the 150 nets named in them (run eco-log-04) gave exactly 212 again: the nets were routed again along the same guides, past the same wires, and the run was stopped in its second rip-up. Run eco-log-05 took the wires off every signal net whose guides cross the box around the violations, (7.2, 11.1) to (40.0, 54.0) um widened by 2 um, 2,736 nets::

  eco log edit: 212 violations after detailed route, attempt 2 (1630 s)
  eco log edit: 212 violations within (7.2, 11.1) to (40.0, 54.0) um: 2736 nets there lose their wires (1637 s)
  eco log edit: 212 violations after detailed route, attempt 1 (2564 s)

The route after it ended with exactly 212 again, in the same bins, and the run was stopped in its second rip-up. Since neither rip-up moves the count, the 212 probably do not come from the order of routing but from something that no rip-up changes: the placement of the new cells, the fill placed again around them, or a check that a fresh detailed route of the released layout also fails. None of these has been tested. The next step is a detailed route of the released database with no edit at all (fillers taken off and placed again, as the stage does), which tells whether the 212 are the edit's.

Not run
-------

No trial reached extraction, timing or the sign-off. CI run ci-20 on commit 23ce2b4 was stopped after 66 minutes, because it ran beside run eco-log-03's route and slowed it. CI run ci-21 passed in 7 minutes on an idle machine (runs/ci-01.rst).
