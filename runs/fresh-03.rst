Run fresh-03: one make call from an empty build folder, stopped after the first ECO round
=========================================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 456d23c beside the lock, with an empty build folder
(``/var/cache/ect-fresh03-build``), on 14 threads, started at 11:58 UTC. It
ran synthesis, the floorplan, placement, scan, the clock tree, routing, the
ECO's shift pass and its first func round with the new round result. It
was then stopped by its process id at 16:04 UTC, in the second round,
because the rest of the build could not end within the 6 hours that a
build may take here before its results must be committed (section Time). So
this run gave no sign-off verdict and no own check, and release 1.3 is not
made.

Time
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Minutes
     - Result
   * - synthesis
     - 12:04
     - 6
     -
   * - floorplan
     - 12:05
     - 1
     -
   * - placement
     - 12:22
     - 17
     -
   * - scan
     - 12:24
     - 2
     -
   * - clock tree
     - 12:39
     - 14
     - 1,355 entry gate copies, last trim target 310.7 ps, as in run clean-01
   * - route: pin access, global route with two repairs
     - 13:27
     - 48
     - overflow 0
   * - route: detailed route
     - 14:38
     - 71
     - 0 violations; 21,061 after the first iteration and 30,650 after the next, against 21,052 and 30,639 in run clean-01 and 21,074 and 30,655 in run fresh-01
   * - ECO shift pass, with both extractions
     - 14:51
     - 13
     - 284 cells added, shift hold +8.0 ps in the repair's view
   * - ECO func round 1 (repairs)
     - 15:05
     - 14
     - after repair, in the repair's view: setup -42.4 ps on 11 endpoints, hold +8.0 ps
   * - ECO func round 1 (detailed route)
     - 15:55
     - 50
     - 0 violations on the first attempt, no DRT-1231
   * - ECO round 1 result and choice
     - 16:04
     - 9
     - func setup -38.6 ps (TNS -242.9 ps), func hold +1.9 ps, shift hold +0.9 ps, clock-pin slew 69.2 ps; margins open, so round 2 started

The detailed route of the routing stage took 71 minutes on this machine,
against 38 in run clean-01 and 23 in run fresh-01. Run fresh-01 reached
the threshold step 2 hours and 23 minutes after its start, and this run
reached the first ECO round's route after 3 hours and 7 minutes.

The new edits
-------------

The clock-pin slew session read the routed database as every earlier build
had, with three drivers over the 56 ps target::

  clock slew: typical corner, 12713 clock pins, worst 61.2 ps, 17 over 56.0 ps behind 3 drivers

The round mended them ahead of its repairs, and reported where each cell
landed after legalization::

  eco func1: clock slew: clkbuf_3_3_0_clock_read_tap_6 (61.2 ps at the typical corner) moved to its 22 loads' centre at 148.0 2.0 (149 s)
  eco func1: clock slew: clock_entry_13_gate_8_1_cell (60.6 ps at the typical corner) from ICGx4_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL (149 s)
  eco func1: clock slew: clkbuf_3_3_0_clock_read_tap_6 moved after legalization, 32.1 um from its site before the mend (687 s)
  eco func1: clock slew: clock_entry_13_gate_8_1_cell moved after legalization, 4.5 um from its site before the mend (687 s)

Note that the resized entry gate copy did not keep its site. The
legalizer moved it by 4.5 um, which is the case of design review row K3.

The round's result
------------------

The new round result timed the routed round in func and shift and read its
clock-pin slew, each in a session of its own, in 9 minutes::

  eco judge: func setup -38.6 ps, tns -242.9 ps, hold 1.9 ps, from build/ect/6_eco_func1.odb
  eco judge: shift setup 5794.5 ps, tns 0.0 ps, hold 0.9 ps, from build/ect/6_eco_func1.odb
  clock slew: typical corner, 12713 clock pins, worst 69.2 ps, 1 over 56.0 ps behind 1 drivers
  eco pick 1: round 1 goes on; margins (setup +0.0 ps, hold +2.0 ps, no clock driver over the slew target) open

The driver over the target is ``clock_entry_13_gate_8_1_cell`` at 69.2 ps,
which read 60.6 ps before the round sized it from ICGx4 to ICGx5. So sizing
the copy up made its slew worse by 8.6 ps once it was legalized 4.5 um away
and routed, as the two drivers sized up in run eco-03 did, and unlike the
unrouted estimate of run slew-01. A layout that kept it would fail sign-off's
clock-pin slew item at 60 ps. The round choice ranks such a round below any
round within the limit, and round 2 started from it only because no other
routed round existed. This is a fault of commit 456d23c's slew mend. Commit 651a763 makes the
mend leave entry gate copies alone and stops the rounds on a worst clock
pin of 59 ps (design review row K3). No build has run with it.

Shift hold at +0.9 ps was judged after the first round for the first time.
Run eco-12 showed +0.4 ps after run clean-03's second round. Only the third
round repairs shift hold, so a build whose first or second round met every
other margin would still run it.

Time
----

On this machine one make call from an empty folder reached the first ECO
round's result after 4 hours and 6 minutes. With the second and third
rounds at about an hour each, the threshold and last steps, the views
(15 minutes), the sign-off run (about 40 minutes) and the own checks (about
17 minutes), the verdict would come 7 to 8.5 hours after the start, and the
release run needs 40 minutes more. That does not fit in 6 hours. The detailed routes take most of it: 71 minutes
in the routing stage and about 50 in each func round, against 23 minutes
for the first and about 30 for a whole func round on the machine of run
fresh-01, where the build up to the last step took 2.5 hours.

What was not done
-----------------

No verdict, views or own checks came from this run. The threshold step, the
last step with its DRT-1231 recovery, and rounds 2 and 3 with the round
choice between two routed rounds did not run in a clean build.
