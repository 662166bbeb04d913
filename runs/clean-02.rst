Run clean-02: the ECO and sign-off of a build from synthesis
=============================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in the fresh clone
of run clean-01 (``/var/cache/ect-clean``, pulled to commit 1de6ec3, whose
flow inputs equal de706ac's), on 14 threads, from 16:12 to 20:11 UTC.
Make found synthesis through routing built by run clean-01 with the same
inputs, and ran the ECO stage, the views, the sign-off run and the own
checks. Together with run clean-01, every stage of this build ran from
committed files in a clean checkout, in two make calls, since run
clean-01 had been stopped after routing. The verdict::

  FAIL  slack        44 of 45 items passed, 343 s
          fail setup/func/SS: -0.004312 ns (at least 0), d2d_wr_valid to u_flow.write_gate_enable$_SDFF_PP1_/D; 1 of 27540 endpoints miss, by 0.004312 ns in all
  SIGNOFF FAIL ect (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did every own check. The layout is not
signed off and is not a release.

ECO rounds
----------

The rounds ran on a detailed route that differs slightly from the kept
build's (run clean-01), and their figures drifted from those of runs
eco-07 to eco-10:

.. list-table::
   :header-rows: 1

   * - Step (func setup at the slow corner after the step's route)
     - Kept build (runs eco-07 to eco-10)
     - clean-02
   * - shift pass
     - 250 cells added
     - 250 cells added
   * - round 1
     - -19.6 ps, 6 endpoints
     - -43.9 ps, 3 endpoints
   * - round 2
     - -6.2 ps, 1 endpoint
     - -5.3 ps, 4 endpoints
   * - round 3 with its shift hold repair
     - -3.9 ps, 2 endpoints (201 shift hold buffers)
     - -22.3 ps, 7 endpoints (138 shift hold buffers)
   * - threshold step
     - +11.0 ps (14 swaps)
     - -4.8 ps, 1 endpoint (6 swaps)

Cause
-----

Round 3's func repairs ended at +1.3 ps after useful skew, and its shift
hold session then repaired shift hold, which was +0.4 ps at its worst, to
a margin of 8 ps. That session reads only the shift constraints, in which
every ``d2d_`` input has 10 ns of setup, and it put ``hold19046``
(BUFx2_ASAP7_75t_R, 44.3 ps at the slow corner) on ``d2d_wr_valid`` right
after its port. In func the same net starts the path into the adapter's
write-gate flag, whose capture flop clocks at 275.4 ps, 31.8 ps before
the arrival that the port budget counts from (307.2 ps)::

  Startpoint: d2d_wr_valid (input port clocked by core_clk)
  Endpoint: u_flow.write_gate_enable$_SDFF_PP1_
   480.0  787.2 v input external delay
    44.3  838.3 v hold19046/Y (BUFx2_ASAP7_75t_R)
    81.9  944.7 v place8611/Y (BUFx6f_ASAP7_75t_SL)
   ...
   275.4 1184.4   clock network delay (propagated)
          -22.3   slack (VIOLATED)

The buffer is absent from round 3's repaired database
(``6_eco_func3_repaired.odb``) and present in its routed one, so the shift
hold session added it. The threshold step took it and five other cells to
SLVT (28.6 ps), which left -4.8 ps in its view. Every cell of the
remaining path is SLVT already, and the step does not swap flops, so it
could do no more. Sign-off read -4.3 ps.

In the kept build the same session added 201 buffers and its round ended
at -3.9 ps, so which endpoints a route leaves under the 8 ps margin decides
whether the session lengthens a short func path.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run signoff-07)
     - clean-02
   * - Func setup, slow, typical, fast
     - +11.0, +115.5, +165.2 ps
     - -4.3, +95.1, +151.0 ps
   * - Func hold, slow, typical, fast
     - +19.0, +16.2, +6.1 ps
     - +19.2, +15.9, +5.3 ps
   * - Shift hold, slow, typical, fast
     - +8.5, +13.8, +6.1 ps
     - +8.6, +15.4, +4.6 ps
   * - Clock-pin slew, typical
     - 59.6 ps
     - 59.4 ps
   * - Insertion and skew, slow (clock report)
     - 347.5 ps, 71.5 ps
     - 348.0 ps, 71.3 ps
   * - Gated share, SLVT share
     - 99.0%, 16.2%
     - 99.0%, 16.2% (13,016 of 80,289 cells)
   * - Power, IR drop
     - 126.5 mW, 1.59%
     - 126.4 mW, 1.59%
   * - Wire
     - 786.6 mm
     - 786.4 mm
   * - DRC (judged), router rules, LVS
     - 0, pass, pass
     - 0 (30,289 markers in 14 rules that stock blocks break too), pass, pass

Own checks: the clock report passed every limit (mgmt tree in shift +13.9
and -13.0 ps, port registers within 28.7 and 18.7 ps), the floorplan check
passed, utilization 61.0%, 16 chains flushed with the longest at 910
flops, read latency 5 cycles, and the four-state reset simulation passed.
``--record`` wrote these figures to the clone's ``runs/signoff.csv``,
which was not brought back, since that file holds the release's figures
and the record check compares them with the build that it signs off.

.. image:: pictures/clean-02.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

What it shows
-------------

The ECO stage closes setup with about 10 ps of margin on one route and
misses by 4 ps on another that differs by 30 um of wire. Its shift hold
repair lengthens func paths that it cannot see, and its clock-slew buffer
is never inserted (*Design review*, row E1). Run eco-11 tries the first
fix on this build.
