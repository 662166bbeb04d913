Run fresh-09: release 1.4's build from an empty folder
======================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f59904d beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh09-build``), on 14 threads, started at 19:05 UTC. It
is the build of release 1.4: the log's mark and removal in ``rtl/``, and the
global route's derating of run fresh-08's record (M4 0.10, M6 0.05).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 19:08
     - 61,995 synthesized cells
   * - placement and scan
     - 19:18
     - every database equal to run fresh-08's, byte for byte (``cmp``), and the same chain list
   * - clock tree
     - 19:23
     - equal to run fresh-08's ``4_cts.odb``
   * - route: pin access, global route with two repairs
     - 19:56
     - overflow 0 in one round of congestion iterations, no non-default rule turned off; setup -27.6 ps (tns -43.8 ps) and hold -2.1 ps at global route
   * - route: detailed route
     - 20:31
     - 0 violations; 32,112 after the first iteration
   * - ECO shift pass, with both extractions
     - 20:37
     - shift hold from -45.5 ps on 39 endpoints to +8.0 ps in the repair's view
   * - ECO func round 1, repairs, shift hold, route, result
     - 21:28
     - see below
   * - ECO func round 2, repairs, shift hold, route, result
     - 22:06
     - func setup -53.5 ps (tns -725.9 ps), hold +4.6 ps in both modes, clock-pin slew 60.8 ps
   * - ECO func round 3, repairs, shift hold, route, result
     - 22:47
     - func setup -57.9 ps (tns -461.2 ps), hold +7.5 ps, clock-pin slew 63.2 ps; worse than round 2, which is kept
   * - threshold step: find, func, shift
     - running at 22:50
     - 66 swaps; setup -53.5 ps on 24 endpoints (tns -696.8 ps) in the repair's view, the worst path unchanged

The worst path at global route ran from ``u_wr_path.syndrome[11]`` to
``u_wr_path.crc_delta[0]``, with 194.6 ps in one ``XOR2x2`` that drives a
long net; release 1.3's build read +19.8 ps at the same point.

The first round
---------------

Before the round the slew session found two clock drivers over the mend's 56 ps
target at the typical corner, one of them a leaf buffer of the write region at
70.8 ps, which the round moved 23.5 um to its 16 loads' centre::

  clock slew: typical corner, 12714 clock pins, worst 70.8 ps, 20 over 56.0 ps behind 2 drivers
  eco func1: before: setup -39.9 ps on 41 endpoints, tns -595.8 ps, hold -5.4 ps on 11 endpoints
  eco func1: after repair: setup -81.0 ps on 39 endpoints, tns -1844.8 ps, hold 8.0 ps on 0 endpoints
  eco pick 1: round 1 routed: func setup -71.5 ps (tns -898.8), func hold -3.7 ps, shift hold -3.7 ps, clock-pin slew 59.3 ps with 1 clock drivers over the target
  eco pick 1: round 1 goes on; margins (setup +0.0 ps, hold +2.0 ps, clock-pin slew 59.0 ps) open

Setup, hold and clock-pin slew all missed the margins, so the threshold trial,
which the stage tries only when setup alone misses, did not run, and the
second round started at 21:28 with useful skew at capture flops::

  eco func2: before: setup -71.5 ps on 35 endpoints, tns -898.8 ps, hold -3.7 ps on 2 endpoints
  eco func2: skew pass 1: 14 flops behind 6 new clock buffers; setup -49.9 ps, hold -3.7 ps

The second round
----------------

::

  eco func2: after repair: setup -78.7 ps on 37 endpoints, tns -1512.8 ps, hold 8.0 ps on 0 endpoints
  eco pick 2: round 2 routed: func setup -53.5 ps (tns -725.9), func hold +4.6 ps, shift hold +4.6 ps, clock-pin slew 60.8 ps with 1 clock drivers over the target
  eco pick 2: round 2 goes on; margins (setup +0.0 ps, hold +2.0 ps, clock-pin slew 59.0 ps) open

The setup repair of each round again ended worse than it started in its own
view (-39.9 to -81.0 ps in round 1, -48.7 to -78.7 ps in round 2), as in run
eco-13, and the routed rounds read -71.5 and -53.5 ps. The third round
started at 22:06 from round 2.

The clock pin that no round mends
---------------------------------

After round 1 the one clock driver over the 56 ps target is
``clock_entry_6_gate_6_0_cell``, an entry gate copy, which the ECO's slew mend
leaves alone; it read 59.9, 59.3 and 60.8 ps at the typical corner before
round 1, after round 1 and after round 2, against the limit of 60 ps. In the
database of round 2 the copy (``ICGx4_ASAP7_75t_SL``) sits at (141.6, 55.4) um,
on the north edge of ``u_buffer.ram[3]`` (x = 142.04 to 150.40 um, y = 19.68 to
53.28 um), and drives seven registers of entry 6 on three sides of the macro:
three north of it (y = 64.3 to 68.6 um), two west of it at x = 133 to 138 um
and two east of it at x = 153.0 um (y = 39.7 to 43.5 um). The clock stage cuts
an entry's registers by tap slice, about 22 um wide, and then by height, and
this slice holds the macro, so one group of eight reaches round it. The
hand-off of a register more than 20 um from its copy found no copy of entry 6
with room (``191 registers of 143 copies still lie more than 20 um from their
copy, the farthest 42.7 um`` in the clock stage's log). It is the case of run
fresh-05, a copy whose registers lie far apart, in a new place: the ECO stage
cannot mend it, so the clock stage must, for example by keeping a copy's
registers on one side of a macro. That change needs a build from the clock
stage on, and has not been made.

Picture
-------

Round 2's routed database, drawn by ``scripts/layout_picture.tcl`` (the
script of ``make layout-picture``):

.. image:: pictures/fresh-09-round2-layout.png
   :width: 100%

The third round and the threshold step
--------------------------------------

::

  eco pick 3: round 3 routed: func setup -57.9 ps (tns -461.2), func hold +7.5 ps, shift hold +7.5 ps, clock-pin slew 63.2 ps with 1 clock drivers over the target
  eco pick 3: round 3 ends worse than its input (-57.9 ps against -53.5 ps, hold and slew missed against missed), so round 2 is kept
  eco vt find: after, in the repair's view: setup -53.5 ps on 24 endpoints, tns -696.8 ps, hold 4.6 ps on 0 endpoints
  eco vt find: 66 cells to swap to a lower threshold, nothing else changed

The worst func setup path of round 2, in the threshold step's report, runs
from ``u_syndrome[1].syndrome[13]`` through the locate logic and a chain of
buffers on one wide net (``place4783``, ``place4782``, ``rebuffer19484``, 32.7,
63.0 and 83.0 ps) to ``u_table.head[23]``, every cell already SLVT, so a
threshold swap cannot shorten it. In release 1.3's build the threshold step
closed -51.1 ps with 79 swaps on paths that still had slower cells.

Verdict
-------

The make run stopped at 22:55, in the last ECO step, before the views and
the sign-off run: the latest-sink session found no trim to take off
(``latest sink u_table.entry[62].stored[6]$_DFF_P_/CLK at 344.8 ps, limit
350 ps``) and then failed on the func setup that the rounds had left::

  eco vt func: with the swaps: setup -53.5 ps on 24 endpoints, tns -696.8 ps, hold 4.6 ps on 0 endpoints
  eco insertion func: after: setup -53.5 ps on 24 endpoints, hold 4.6 ps on 0 endpoints
  Error: eco_insertion.tcl, 346 eco insertion: func setup misses (-53.5 ps)
  make: *** [Makefile:261: build/ect/6_final.odb] Error 1

So no sign-off verdict was given: the ECO stage ends a build whose setup
misses, and the sign-off run did not start. Release 1.4 is not signed off by
this run.
