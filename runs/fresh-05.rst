Run fresh-05: stopped in the first ECO round to take the clock-stage fix
========================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 428a784 beside the lock, with an empty build folder
(``/var/cache/ect-fresh05-build``), on 14 threads, started at 16:38 UTC. It
was stopped by its process id at 18:31 UTC, in the detailed route of its
first ECO round, because the clock-pin slew session showed that its rounds
could never meet their stop margin (section The slew margin). Run fresh-06
took its place at commit 84d593d.

Time
----

The machine ran this build much faster than run fresh-03, with nothing
else on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Minutes
     - fresh-03 (minutes)
     - Result
   * - synthesis and floorplan
     - 16:42
     - 4
     - 7
     -
   * - placement and scan
     - 16:57
     - 15
     - 19
     -
   * - clock tree
     - 17:04
     - 7
     - 15
     - equal to run fresh-03's database (``cmp``)
   * - route: pin access, global route with two repairs
     - 17:33
     - 29
     - 48
     - overflow 0, setup +23.1 ps at global route, as in run fresh-03
   * - route: detailed route
     - 18:13
     - 40
     - 71
     - 0 violations; 30,631, 5,930, 4,785, 124 and 0 after the iterations
   * - ECO shift pass, with both extractions
     - 18:21
     - 8
     - 13
     - 249 cells added, shift hold from -40.6 to +8.0 ps in the repair's view
   * - ECO func round 1 (repairs, then shift hold)
     - 18:31
     - 10
     - 14
     - func setup -42.9 ps and hold +8.0 ps after repair; shift hold from -26.2 to +8.0 ps before the route, 1,487 nets protected

The shift hold session that every round now runs found 29 endpoints
missing by up to 26.2 ps in shift after the func repairs, which only the
third round repaired before commit f58bde8.

The slew margin
---------------

The round's slew session read the route as runs fresh-03 and eco-07 did::

  clock slew: typical corner, 12713 clock pins, worst 61.2 ps, 19 over 56.0 ps behind 3 drivers
  eco func1: clock slew: clock_entry_13_gate_8_1_cell (60.6 ps at the typical corner) is an entry gate copy, left alone (131 s)

Since commit 651a763 the mend leaves an entry gate copy alone, and the
rounds stop only once the worst clock pin is at 59 ps or less. The register
behind ``clock_entry_13_gate_8_1_cell`` lies 55.8 um from its copy in every
build at these inputs, and no round changes it. So every round of this build
would have missed the stop margin, all three rounds would have run, and the
layout would have gone to sign-off with about 60 ps against its 60 ps limit.
The cause lies in the clock stage, which cut an entry's registers into
groups by height alone. Commit 84d593d hands such a register to a nearer
copy of the same entry (run cts-17).

What was not done
-----------------

No round was routed or judged, and no verdict came from this run.
