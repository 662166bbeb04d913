Run fresh-06: one make call from an empty build folder to SIGNOFF PASS
======================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 84d593d beside the lock, with an empty build folder
(``/var/cache/ect-fresh06-build``), on 14 threads, started at 18:31 UTC and
ended at 21:53 UTC with ``SIGNOFF PASS`` and every own check passing, 3 hours
and 22 minutes later. It is the first single make call that rebuilt the
block from nothing to a verdict.
This is the first build from an empty folder with the entry gate hand-off
of the clock stage (run cts-17), shift hold repaired in every ECO round and
the threshold trial that can end the rounds (commits f58bde8 and 428a784).

Time
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Minutes
     - Result
   * - synthesis and floorplan
     - 18:35
     - 4
     -
   * - placement and scan
     - 18:49
     - 14
     -
   * - clock tree
     - 18:55
     - 7
     - 192 registers handed to a nearer entry gate copy, equal to run cts-17's database (``cmp``)
   * - route: pin access, global route with two repairs
     - 19:15
     - 20
     - overflow 0, setup +19.8 ps and hold -13.9 ps (a macro write data pin) at global route
   * - route: detailed route
     - 19:54
     - 39
     - 0 violations; 29,938 after the first iteration and 5,744 after the second
   * - ECO shift pass, with both extractions
     - 20:03
     - 9
     - 1,029 cells added, shift hold from -45.5 ps on 337 endpoints to +8.0 ps in the repair's view
   * - ECO func round 1, repairs and shift hold
     - 20:16
     - 13
     - func setup -66.3 ps before and -51.5 ps after repair, 260 cells added and 1,784 resized; shift hold from -25.9 to +8.0 ps, 135 cells added
   * - ECO func round 1, detailed route
     - 20:59
     - 43
     - 0 violations on the first attempt
   * - ECO round 1 result and threshold trial
     - 21:06
     - 7
     - func setup -51.1 ps, func hold +6.6 ps, shift hold +3.3 ps, clock-pin slew 53.4 ps; with 79 threshold swaps +10.3 ps, margins met, rounds 2 and 3 not run
   * - threshold step (find, func, shift)
     - 21:13
     - 7
     - 79 swaps, func setup +10.3 ps, func hold +6.6 ps, shift hold +3.3 ps
   * - last step (find, edit, extraction, func, shift)
     - 21:22
     - 9
     - latest sink ``u_table.entry[40].stored[30]`` at 337.5 ps against the 340 ps target, so no trim taken off and nothing routed
   * - GDS and the slow and fast views side by side
     - 21:28
     - 6
     - ``check_views: PASS``
   * - sign-off run, with the own checks beside it
     - 21:53
     - 25
     - ``SIGNOFF PASS ect: 28 passed``, every own check passing

The clock-pin slew
------------------

The slew session read the route before the first round with no driver over
the mend's 56 ps target, for the first time in any build::

  clock slew: typical corner, 12713 clock pins, worst 53.3 ps, 0 over 56.0 ps behind 0 drivers

So the round mended nothing, and the routed round read 53.4 ps. In runs
fresh-03 and fresh-05, at the same inputs but for the clock stage, the
same session read 61.2 ps with three drivers over the target, among them
``clock_entry_13_gate_8_1_cell`` at 60.6 ps, which no round could mend.

The rounds
----------

::

  eco pick 1: round 1 routed: func setup -51.1 ps (tns -129.1), func hold +6.6 ps, shift hold +3.3 ps, clock-pin slew 53.4 ps with 0 clock drivers over the target
  eco pick 1: round 1 goes on; margins (setup +0.0 ps, hold +2.0 ps, clock-pin slew 59.0 ps) open for setup alone, so the threshold step is tried
  eco vt find: after, in the repair's view: setup 10.3 ps on 0 endpoints, tns 0.0 ps, hold 6.6 ps on 0 endpoints (183 s)
  eco pick 1: with the threshold swaps, round 1 reads func setup +10.3 ps and func hold +6.6 ps in the repair's view; margins met
  eco round 2: not run, since round 1 met the margins
  eco round 3: not run, since round 1 met the margins

Shift hold, which after the first round stood at +0.9 ps in run fresh-03,
read +3.3 ps with the shift hold session in the round.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 271 s
  PASS  electrical   13 of 13 items passed, 267 s
  PASS  sdc          22 of 22 items passed, 1452 s
  figures: ... setup_slack_ns=0.01034 hold_slack_ns=0.003046 ... power_mw=126.78 ...
  SIGNOFF PASS ect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the figures to the clone's ``runs/signoff.csv``, which is
committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - fresh-06
     - Release 1.2 (run clean-04)
   * - Func setup, slow corner
     - +10.3 ps
     - +12.0 ps
   * - Hold, worst of sign-off's figures
     - +3.0 ps
     - +3.6 ps
   * - Clock-pin slew, typical corner (round's slew session)
     - 53.4 ps
     - 59.1 ps
   * - Insertion and skew, slow corner (clock report)
     - 337.5 and 68.4 ps
     - 339.2 and 67.3 ps
   * - Port registers from their mean, fast corner
     - 32.2 ps
     - 32.9 ps
   * - Power on the workload
     - 126.8 mW
     - 126.4 mW
   * - Cell area
     - 12,300 um2
     - 12,267 um2
   * - SLVT share, gated share
     - 16.6%, 99.0%
     - not compared

The own checks, beside the sign-off run::

  pass  func slow: insertion 337.5 ps, limit 350
  pass  func fast: 2412 port registers within 32.2 ps of the mean 197.3 ps (worst u_ingress.line[240]$_DFF_P_/CLK), limit 35
  pass  gated share 99.0% (12528 of 12650 core_clk flops), at least 90%
  pass  SLVT share 16.6% (13404 of 80723 cells), at most 32%
  utilization: cells and macros over the core 61.1%
  scan_shift: PASS
  read_latency: PASS
  reset_xcheck: PASS

Picture
-------

The routed database drawn by ``scripts/layout_picture.tcl`` (the script of
``make layout-picture``), with the ten macros, the registers coloured by
clock region and the clock trunk wires:

.. image:: pictures/fresh-06-layout.png
   :width: 100%

What was not done
-----------------

The release run, ``signoff run signoff/ect.toml --release --out
build/signoff-release`` in the same clone on the same build, ran from 21:57
to 22:20 UTC and passed::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This build is release 1.3 (``runs/release-1.3.rst``), and the release
notes, *Clock trunk* and *Integration* give its figures. A second clean
build of this commit is run fresh-07 (``runs/fresh-07.rst``). The threshold trial
and the round skip ran for the first time here. The round choice between
two routed rounds, the last step's DRT-1231 recovery and the slew mend's
buffer insertion in a routed round did not run. The hold margin at the
fast corner, +3.0 ps, is thinner than release 1.2's.
