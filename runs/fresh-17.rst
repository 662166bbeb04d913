Run fresh-17: the clock split's first build, stopped at global route
====================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 4c9fb59 beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh17-build``), on 14 threads, started at 22:39 UTC on
2026-12-31. Its flow differs from run fresh-16's by commit 4c9fb59: the
routing stage splits leaf-tree nets that the global routes stretched
(``flow/clock_split.tcl``), and the ECO routes the trunk nets again with any
clock net that loses its wires.

Synthesis, floorplan, placement, scan and the clock tree ran as in run
fresh-16 (the clock tree finished at 22:56). Global routing read no overflow,
and the split then read:

.. code-block:: text

   clock split: clknet_1_0__leaf_clock_write_tap_6 takes 39.6 ps of wire delay; 5 of its 14 leaf buffers (clkbuf_leaf_22_clock_write_tap_6, clkbuf_leaf_20_clock_write_tap_6, clkbuf_leaf_19_clock_write_tap_6, clkbuf_leaf_18_clock_write_tap_6, clkbuf_leaf_17_clock_write_tap_6) move to clkbuf_split_1 at (149.1, 13.9) um, their registers at 340.5 ps on average
   clock split: clkbuf_split_1 registers at 309.1 ps, those left on the net at 306.0 ps: 0 trims
   clock split: 1 nets split, 0 trims

The stage's ``repair_design`` that follows then stopped the build at about
23:06:

.. code-block:: text

   route: repair design
   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 176 EST-0104

Cause: the split's edits were made while the parasitics estimator watched
the database, which lists each changed net as invalid. OpenROAD's estimate
from the global routes rebuilds every net's parasitics but leaves that list
as it is (an estimate on placement clears it), and ``repair_design`` refuses
to start while the list holds a net. The trial run clock-split-01 had
stopped before any repair and did not show it.

Mend (commit de4dbcf): the split ends with ``estimate_parasitics
-placement``, and the stage estimates on the global routes again before its
repairs. A session outside the flow then read run fresh-16's global-routed
database, split the same net (the same lines as run clock-split-01), and ran
the stage's ``repair_design`` and setup repair after it with global-route
parasitics to their end without an error.

The build folder was left as it stopped; no later stage ran. A build of
commit de4dbcf was started at 23:43 (``/var/cache/ect-fresh18-build``) and
ended by hand four minutes later, in synthesis, since ``signoff/pending``
still held the rows ``ect:clocks`` and ``ect:routing``, which sign-off fails
once nothing fails under them; commit fb954ac took them out, and run
fresh-19 is the build of that commit.
