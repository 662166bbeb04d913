Run fresh-03: one make call from an empty build folder, stopped after the first ECO round
=========================================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 456d23c beside the lock, with an empty build folder
(``/var/cache/ect-fresh03-build``), on 14 threads, started at 11:58 UTC. It
ran synthesis, the floorplan, placement, scan, the clock tree, routing, the
ECO's shift pass and its first func round with the new round result. It
was then stopped by its process id at ROUND_STOP UTC, because the rest of
the build could not end before the landing window closed (section Time). So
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
     - ROUND_ROUTED
     - ROUND_MINUTES
     - ROUND_VIOLATIONS
   * - ECO round 1 result and choice
     - ROUND_JUDGED
     - JUDGE_MINUTES
     - ROUND_RESULT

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

ROUND_SECTION
