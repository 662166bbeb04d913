Run fresh-14: release 1.4's build with the restitch fix
=======================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7750f9c beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh14-build``), on 14 threads, started at 05:33 UTC on
2026-12-30. It is the seventh build of release 1.4 from an empty folder and
the first with the clock stage's restitch fix of commit 179d42a. A build
takes about four hours here, so it could not reach the verdict before the
session ended; this record gives what it had reached.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 05:36
     - as in run fresh-13
   * - placement and scan
     - 05:45
     - the same scan database as run fresh-13's, byte for byte; the farthest fenced capture register 10.1 um from its pin; setup +1.0 ps after the placement's repair, ideal clocks
   * - clock tree
     - 05:51
     - ``scan restitch: no input pin outside the chains changed its net``; setup -12.3 ps (tns -18.2 ps) and hold +8.6 ps with placement parasitics, as in run fresh-13
   * - route: pin access, global route with two repairs
     - 06:04
     - overflow 0; +23.4 ps of setup (tns 0.0 ps) and hold +0.1 ps at global route (run fresh-13: +21.1 and +0.0 ps)
   * - route: detailed route
     - 06:44
     - 0 violations
   * - ECO shift pass, with both extractions
     - 06:50
     - shift hold from -41.6 ps on 220 endpoints to +8.0 ps in the repair's view, 984 cells added; clock-pin slew 47.4 ps at the typical corner, no driver over the 56 ps target
   * - ECO func round 1, before its repairs
     - 06:52
     - func setup -58.5 ps on 66 endpoints (tns -1,295.3 ps), hold -7.8 ps (run fresh-13: -61.1 ps on 46 endpoints, tns -761.7 ps); the round was still running when this record was written

What was not done
-----------------

The session ended while ECO func round 1 was running, and every run stopped
with it. The build folder did not survive into the next session, so no
later stage, no view and no verdict of this build exists. Whether the
restitch fix closes sign-off's equiv, rtl, gatesim, power and ir failures of
run fresh-13 was not seen in this run; run fresh-15 builds the same flow
and RTL again from an empty folder.
