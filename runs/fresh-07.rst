Run fresh-07: a second make call from an empty build folder at 84d593d
======================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 84d593d beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh07-build``), on 14 threads, started at 22:28 UTC and
ended at 01:50 UTC with ``SIGNOFF PASS ect: 28 passed`` and every own check
passing, 3 hours and 22 minutes later. It repeats run fresh-06, the build of
release 1.3, to see what a second build of the same commit gives, since the
detailed route had differed between earlier builds (run fresh-01 against
run clean-01, at different commits).

It gave the same layout. Every database that the stages wrote equals run
fresh-06's, byte for byte (``cmp``): ``2_floorplan.odb``, ``3_place.odb``,
``3_scan.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
``6_eco_shift.odb``, ``6_eco_func1_repaired.odb``, ``6_eco_func1.odb``,
``6_eco_vt.odb`` and ``6_final.odb``, and so do the views ``ect.v``,
``ect.lef``, ``ect_slow.lib`` and ``ect_fast.lib``. ``6_final.gds`` and
``ect_slow.spef`` differ only in their date stamps: with the dates of the
GDS library and structure headers set to zero, and the SPEF's ``*DATE``
line left out, they are equal. The detailed route's log reads 29,938
violations after the first iteration, as in run fresh-06, and 0 at the end.
``runs/signoff.csv`` written by ``--record`` in this clone equals the
committed one, which came from run fresh-06.

So, with the same inputs and 14 threads, the flow repeated from synthesis
to the verdict. The route differences seen before came from differences in
the inputs of the stages, not from the router.

Time
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Minutes
     - Run fresh-06 (minutes)
   * - synthesis and floorplan
     - 22:32
     - 4
     - 4
   * - placement and scan
     - 22:45
     - 13
     - 14
   * - clock tree
     - 22:53
     - 8
     - 7
   * - route: pin access, global route with two repairs
     - 23:13
     - 20
     - 20
   * - route: detailed route
     - 23:52
     - 39
     - 39
   * - ECO shift pass, with both extractions
     - 00:00
     - 8
     - 9
   * - ECO func round 1, repairs and shift hold
     - 00:13
     - 13
     - 13
   * - ECO func round 1, detailed route
     - 00:58
     - 45
     - 43
   * - ECO round 1 result and threshold trial
     - 01:03
     - 5
     - 7
   * - threshold step (find, func, shift)
     - 01:10
     - 7
     - 7
   * - last step (find, edit, extraction, func, shift)
     - 01:18
     - 8
     - 9
   * - GDS and the slow and fast views side by side
     - 01:24
     - 6
     - 6
   * - sign-off run, with the own checks beside it
     - 01:50
     - 26
     - 25

Other work shared the machine for a few minutes: the clock stage trial of
run cts-18 on 2 threads from 22:46 to 22:54, beside this run's clock stage,
and its two bad-input tests on 1 thread.

The verdict
-----------

::

  PASS  slack        45 of 45 items passed, 317 s
  PASS  drc          3 of 3 items passed, 830 s
  PASS  sdc          22 of 22 items passed, 1561 s
  figures: ... setup_slack_ns=0.01034 hold_slack_ns=0.003046 ... power_mw=126.78 ...
  SIGNOFF PASS ect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks printed the same lines as in run fresh-06: insertion 337.5
ps, skew 68.4 ps, port registers within 32.2 ps at the fast corner, gated
share 99.0%, SLVT share 16.6%, utilization 61.1%, and ``scan_shift``,
``read_latency`` and ``reset_xcheck`` passing.

What was not done
-----------------

No release run ran on this build, since its layout equals the release
build's. The picture is run fresh-06's (``pictures/fresh-06-layout.png``).
