Run eco-03: the ECO that routes only the changed nets
=====================================================

This is the ECO stage on run route-03's database in build/ect, on 14
threads, with the stage that routes only the nets whose pins changed or
moved. It follows run eco-01, whose whole-block route moved the slack by
66 ps and whose database, written after extraction, broke DRC, LVS and the
router's rules (run signoff-02). Each pass now reads a SPEF that
``flow/eco_extract.tcl`` writes from the pass's input in an OpenROAD
session of its own, so no session that routes or writes the database has
extracted.

The run had two func rounds. The stage changed between and during them, as
each step below found a fault; the stage at the end of this record does all
of it in one ``make eco``, which has not yet run from start to end.

.. image:: pictures/eco-03.png
   :width: 100%

Shift pass (commit c0c10b8's stage)
-----------------------------------

The same trim and hold repair as run eco-01, with 3 ps of hold margin for
the typical corner::

  eco clock: +3 chain buffers, worst offset 13.8 ps expected
  [INFO RSZ-0032] Inserted 49 hold buffers.
  eco shift: after repair: setup 5886.2 ps on 0 endpoints, tns 0.0 ps, hold 3.3 ps on 0 endpoints, ...
  eco shift: 52 cells added, 0 resized, 0 moved
  eco shift: 98 nets lose their wires

Func round 1 (commit c0c10b8's stage, then the resume mode)
-----------------------------------------------------------

The read SPEF gave the same figures as eco-01's in-session extraction
(-72.4 ps setup before the repairs), so the child session's parasitics
equal the old ones. The typical corner's clock-slew session named two
drivers over 56 ps, which were made one size larger. ``repair_design``
left two slew violations, which the new one-round mend split (the
116-load net of a BUFx24 that had read 324 ps at the fast corner in run
signoff-02, and a single-load net, given a buffer midway). A first trial
of the mend on eco-01's shift database crashed in ``insert_buffer`` with no
``-buffer_name``, and ran three rounds on one net, since a changed net keeps
its old wire in the SPEF; both were fixed before this round::

  eco func: before: setup -72.4 ps on 88 endpoints, tns -1969.0 ps, hold -11.4 ps on 6 endpoints, 199 slew ...
  eco func: after repair: setup 10.0 ps on 0 endpoints, tns 0.0 ps, hold 5.0 ps on 0 endpoints, 1 slew ...
  eco func: 104 cells added, 276 resized, 0 moved
  eco func: 1008 nets lose their wires

The detailed route of those 1,008 nets then failed twice:

* Attempt 1 stopped after 18 minutes, in its second pass, with
  ``[ERROR DRT-1231] Pin u_wr_path.in_data\[262\]$_DFF_P_/SE does not have
  access point``, on a net that had kept its wires. The stage now catches
  this, takes the wires off every net of that pin's cell, and routes again.
* Attempt 2 reached 447 violations in its fourth pass and kept them to the
  64th (171 Lef58EolKeepOut, 138 Short, 75 Metal Spacing, 30
  Lef58SpacingEndOfLine, 21 Lef58CutSpacingTable, 11 Recheck, 1 Cut Short),
  each between a new wire and a kept one. The stage wrote
  ``6_eco_failed.odb`` and stopped.

The new resume mode (``ECT_ECO_MODE=resume``) read that database, took the
wires off the 333 nets that the report named, and routed again: 5,240
violations in the first pass, 0 in the seventh, 19 minutes in all.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - route-03, before the ECO
     - round 1, the repairs' own view
     - round 1, routed and extracted
   * - Func setup, slow
     - -72.4 ps, 88 endpoints
     - +10.0 ps
     - -77.6 ps, 49 endpoints, TNS -1,365.4 ps
   * - Func hold, fast
     - -11.4 ps, 6 endpoints (after the shift pass)
     - +5.0 ps
     - -22.7 ps, 1 endpoint (``u_buffer.ram[7]`` ``wdata_in[4]``)
   * - Slew violations
     - 199
     - 1
     - 3
   * - Clock-pin slew, typical, worst
     - 61.3 ps
     - \-
     - 72.3 ps (``flow/eco_clock_slew.tcl``)

The repairs met their margins in their own view and missed by more than
before once routed. The cause is the repairs' parasitics: the session held
only the SPEF, so a net that a repair changed had no wire at all in its
view. A trial on round 1's result showed that ``estimate_parasitics
-global_routing`` after ``global_route -start_incremental``, followed by the
SPEF again, gives back the SPEF's figures (-77.6 / -22.7 ps) while
``repair_timing`` starts from them; the estimate alone read -63.5 / -24.5
ps. Estimates from the global routes then stopped ``repair_design`` with
RSZ-0074 (a route to 3 of a net's 4 pins), since incremental global routing
in a new session does not reach every pin of a routed net, so the stage now
estimates from placement under the SPEF.

The clock-pin slew grew because the larger cells were legalized away from
their places and their nets rerouted: ``clkbuf_3_3_0_clock_read_tap_6``
drives 22 registers about 20 um south of it, and
``clock_entry_13_gate_8_1_cell`` has one register 45 um from its other
seven. The stage now moves a buffer whose loads are all more than 20 um
away to their centre, and gives such loads of any other driver a clock
buffer at their centre.

A ``signoff run --only routing,drc,lvs,antenna`` on round 1's layout, with
the views of ``make views`` (build/signoff-eco03):

.. list-table::
   :header-rows: 1

   * - Check
     - Run signoff-02 (eco-01)
     - Round 1 of eco-03
   * - lvs
     - fail, 9 shapes of the database missing from the GDS
     - pass (only the stale pending row fails)
   * - routing
     - fail, 17 of 22 items, about 12,000 markers
     - 1 Metal_Spacing on M6, ``control_clock`` against ``net18070`` at 108.811 57.272 um
   * - drc
     - fail, V1.M2.EN.2 19,374 times and six more rules
     - 2 M6.W.3 and 4 M7.W.3 markers
   * - wire, vias
     - 786.1 mm, 956,245
     - 786.4 mm, 957,745

The M6.W.3 and M7.W.3 markers lie on short jogs of the trunk nets
``read_clock`` (M7 from 57.936 to 58.384 um at x 180.624) and
``clock_buffer_spine2_1`` (M7 at x 124.304), which the ``clock_trunk`` rule
draws at twice the minimum width. The rule forbids an even multiple of the
minimum width across the wire, so every jog of a trunk net in the
non-preferred direction breaks it, and the deck's 58 sampled windows show
only some of them. This is a fault of the clock stage's rule, not of the
ECO. It needs a width that is no even multiple (one or three times the
minimum) and a new route of the trunk nets, and was not done in this
session.

Func round 2 (the stage of commit 02613c3, stopped)
----------------------------------------------------

Round 2 read round 1's routed database with its extracted SPEF
(``6_eco_func2.spef``, a copy of the SPEF that round 1's session extracted
after writing its database). Its first start stopped with ``invalid command
name "NULL"`` when the new clock buffer's net was looked up by the name
given to ``insert_buffer``; the net is now taken from a moved load. The
second start stopped with RSZ-0074 under estimates from the global routes,
the third used placement estimates::

  eco func2: before: setup -77.6 ps on 49 endpoints, tns -1365.4 ps, hold -22.7 ps on 1 endpoints, 3 slew ...
  eco func2: clock slew: clkbuf_3_3_0_clock_read_tap_6 (71.6 ps at the typical corner) moved to its 22 loads' centre at 148.0 2.0
  eco func2: clock slew: clock_entry_13_gate_8_1_cell (72.3 ps at the typical corner), 1 of 7 loads behind a new clock buffer at 177.0 12.0
  eco func2: after repair: setup 10.2 ps on 0 endpoints, tns 0.0 ps, hold 5.1 ps on 0 endpoints, 0 slew ...
  eco func2: 21 cells added, 46 resized, 1 moved
  eco func2: 197 nets lose their wires

Its detailed route stopped with DRT-1231 again, on
``u_table.entry\[116\].stored\[17\]$_DFF_P_/SE`` (both stops were on a scan
enable pin whose net had kept its wires), and then kept 67 violations in
two more attempts (24 Lef58EolKeepOut, 21 Short, 15 Metal Spacing, 4
Lef58SpacingEndOfLine, 3 Lef58CutSpacingTable), the same count after 53
reported nets had lost their wires, some of them against VDD or VSS. The
run was stopped by its process id in the third attempt, after 65 minutes,
so round 2's repairs have no routed result, and whether they hold once
routed is not known. The cause of the 67 stuck violations was not traced.

The Makefile runs one func round. The committed stage (estimates under the
SPEF, the clock-slew moves, the retry loop in the session) has not run
from start to end: round 1 above ran with commit c0c10b8's stage and the
resume mode, and the build adopted its result with ``make -t eco views``.
The layout that the next sign-off run judges is round 1's.

A run of the committed stage from start to end (build/ect4, commit
3a14387) stopped in its shift pass after 7 minutes: with the placement
estimate under the SPEF, ``repair_timing -hold`` after the mgmt chain trim
gave ``[ERROR EST-0104] inconsistent parasitics state``. The shift pass
therefore keeps the SPEF alone, as in round 1, and only the func rounds
estimate, as in round 2, which repaired without error. The stage with that
change has not run from start to end either.

With that change, the whole stage was started again in build/ect4 (commit
a1bb7d7). Its shift pass gave the same figures as round 1's (+3 chain
buffers, 49 hold buffers, hold +3.3 ps, 98 nets unrouted), and its func
round repaired with the placement estimate without error::

  eco func1: clock slew: clkbuf_3_3_0_clock_read_tap_6 (61.3 ps at the typical corner) moved to its 22 loads' centre at 148.0 2.0
  eco func1: clock slew: clock_entry_13_gate_8_1_cell (59.9 ps at the typical corner), 1 of 7 loads behind a new clock buffer at 177.0 12.0
  eco func1: slew: net8521, 58 of 116 loads behind a new buffer at 207.2675 63.4825
  eco func1: after repair: setup 9.6 ps on 0 endpoints, tns 0.0 ps, hold 5.0 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func1: 128 cells added, 143 resized, 1 moved
  eco func1: 681 nets lose their wires

It was stopped by its process id at the start of its detailed route, 24
minutes in, because the session's time was running out, so this stage too
has no routed result.
