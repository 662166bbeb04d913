Release 1.3
===========

Release 1.3 is run fresh-06's layout (RTL frozen at 9a17b81, flow at
commit 84d593d). It is the first release whose build ran as one make call
from an empty build folder: ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit 84d593d beside the lock, with the new, empty build
folder ``/var/cache/ect-fresh06-build``, on 14 threads. No stage was kept
from an earlier build.

Run fresh-06: make signoff
--------------------------

The call ran from 18:31 to 21:53 UTC, 3 hours and 22 minutes, and ended
with ``SIGNOFF PASS ect: 28 passed`` and every own check passing, with exit
status 0 (``runs/fresh-06.rst``). Its figures are in ``runs/signoff.csv``,
which ``--record`` wrote in the clone.

.. list-table:: Time of each stage, run fresh-06
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Minutes
   * - synthesis and floorplan
     - 18:35
     - 4
   * - placement and scan
     - 18:49
     - 14
   * - clock tree
     - 18:55
     - 7
   * - route: pin access, global route with two repairs
     - 19:15
     - 20
   * - route: detailed route
     - 19:54
     - 39
   * - ECO shift pass, with both extractions
     - 20:03
     - 9
   * - ECO func round 1, repairs and shift hold
     - 20:16
     - 13
   * - ECO func round 1, detailed route
     - 20:59
     - 43
   * - ECO round 1 result and threshold trial
     - 21:06
     - 7
   * - threshold step (find, func, shift)
     - 21:13
     - 7
   * - last step (find, edit, extraction, func, shift)
     - 21:22
     - 9
   * - GDS and the slow and fast views side by side
     - 21:28
     - 6
   * - sign-off run, with the own checks beside it
     - 21:53
     - 25

The ECO stage ran one func round. Its routed result missed setup alone
(-51.1 ps), a trial of the threshold step on that round's extraction read
+10.3 ps with 79 swaps, so rounds 2 and 3 did not run. The last step found
the latest sink at 337.5 ps against its 340 ps target and took no trim
off.

Run release-1.3: the release bars
---------------------------------

``signoff run signoff/ect.toml --release --out build/signoff-release`` in
the same clone, on the same build and at the same commit, ran from 21:57
to 22:20 UTC (log ``/var/cache/ect-fresh06-build/release-1.3.log``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 245 s
  PASS  drc          3 of 3 items passed, 695 s
  PASS  ir           2 of 2 items passed, 714 s
  PASS  sdc          22 of 22 items passed, 1380 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are excerpts; all 29 checks passed. ``lock`` compared the
clone's locked limits with the lock beside it (0 of 1 files missing or
changed). The release run's figures equal run fresh-06's:

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Release run
   * - Func setup, slow, typical and fast corner
     - +10.3, +116.9 and +168.2 ps
   * - Hold, worst per mode (fast corner)
     - func +6.6 ps (``u_ingress.line[178]`` into the write data of
       ``u_buffer.ram[2]``), shift +3.0 ps (``d2d_wr_data[76]`` into
       ``u_wr_path.in_data[76]``)
   * - Clock-pin slew, typical corner
     - 53.4 ps at ``u_table.entry[85].stored[15]``, 0 of 12,713 pins over
       60 ps
   * - Port registers from their mean, sign-off's clocks check
     - 28.4, 29.4 and 30.3 ps at the slow, typical and fast corner, against
       45.5 ps
   * - Slew and capacitance, all pins
     - worst 317.5 ps at the fast corner against 320 ps, 10.9 fF against
       23.0 fF
   * - Power on the workload (typical corner)
     - 126.8 mW
   * - Static IR drop
     - 1.59% (11.2 mV, VSS)
   * - DRC
     - 0 judged markers in the deck's 58 sampled windows of 288; 30,128
       markers in 14 rules that stock blocks break too, not judged
   * - LVS, routing rules, opens, shorts
     - pass
   * - Equivalence, final netlist against the synthesised one (scan_en = 0)
     - 1,223 of 1,223 outputs, 12,715 of 12,715 registers and 1,357 of
       1,357 macro inputs proved
   * - Cells, cell area, wire length
     - 81,305 placed cells, 12,300 um2, 785,506 um

.. image:: pictures/fresh-06-layout.png
   :width: 100%

Clean builds of this commit
---------------------------

Seven builds have started from an empty build folder since release 1.2,
each with one ``make signoff`` in a fresh clone beside the lock:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it gave
   * - fresh-01
     - c71bfd7
     - stopped in the last ECO step with DRT-1231
   * - fresh-02
     - 9abfb3f
     - stopped in placement to take the fixes of a check of the ECO changes
   * - fresh-03
     - 456d23c
     - stopped in the second ECO round at the landing window
   * - fresh-04
     - 428a784
     - stopped in placement to take the threshold trial
   * - fresh-05
     - 428a784
     - stopped in the first ECO round: an entry gate copy at 60.6 ps of
       clock-pin slew would have kept every round open
   * - fresh-06
     - 84d593d
     - ``SIGNOFF PASS`` and every own check, the release build
   * - fresh-07
     - 84d593d
     - ``SIGNOFF PASS`` and every own check, the same layout byte for byte

A second clean build of commit 84d593d, run fresh-07 (``runs/fresh-07.rst``),
also ended with ``SIGNOFF PASS ect: 28 passed`` and every own check
passing, in 3 hours and 22 minutes. Every database that its stages wrote
equals run fresh-06's byte for byte, its GDS and SPEF differ only in their
date stamps, and its ``runs/signoff.csv`` equals the committed one. So two
clean builds of this commit ran, and both gave this layout.

More DRC draws (run drc-02)
---------------------------

The deck runs on 58 of the die's 288 windows, drawn by a seed. Four more
draws ran on the release build, in the same clone, side by side on 2
threads each, from 01:52 to 02:19 UTC:
``signoff run signoff/ect.toml --only drc --seed N -j 2 --out
build/signoff-drc-seedN`` for N = 2 to 5. Each passed with 0 judged
markers::

  seed 2: PASS  drc  3 of 3 items passed, 1570 s  (31,845 markers in 15 rules that stock blocks break too)
  seed 3: PASS  drc  3 of 3 items passed, 1553 s  (31,068 markers in 15 such rules)
  seed 4: PASS  drc  3 of 3 items passed, 1620 s  (31,787 markers in 16 such rules)
  seed 5: PASS  drc  3 of 3 items passed, 1600 s  (31,529 markers in 14 such rules)

With the release run's draw that makes five draws of 58 windows. The draws
may overlap, and how many distinct windows they cover was not counted, so
no run is known to have covered every window of this layout.

What stays open
---------------

Nothing fails. ``signoff/pending`` keeps two rows under which nothing
fails, ``log_pop_on_mgmt_reset`` (a specified weakness) and
``limit_planned_cells`` (the locked limits plan 100,000 cells against the
requirements' about 50,000 placed instances). The release notes list the
known weaknesses, among them the thin hold margin in shift (+3.0 ps) and
the port register spread in the own check (32.2 ps at the fast corner
against 35 ps).
