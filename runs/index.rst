Runs
====

Each row is a run that decided something. Slack is at the slow corner in
``func`` unless the record says otherwise. A dash means the stage was not
reached, so the figure does not exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC count
     - Area (um2)
     - Record
   * - synth-01
     - 837bfe7
     - synthesis, one and two decoders
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,922 (two decoders)
     - ``synth-01-decoders.rst``
   * - place-01
     - d71e329
     - placement, ideal clocks
     - -26.2
     - -52.6
     - \-
     - \-
     - \-
     - 13,098
     - ``place-01.rst``
   * - place-02
     - 00e96ab
     - placement, ideal clocks
     - +0.7
     - 0.0
     - \-
     - \-
     - \-
     - 13,139
     - ``place-02.rst``
   * - ci-01
     - 3c42919
     - CI, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - cts-03
     - 3c42919
     - clock tree, placement parasitics
     - -44.8
     - -179.9
     - +3.9
     - \-
     - \-
     - \-
     - ``cts-03.rst``
   * - cts-make-01
     - fe26740
     - clock tree after scan stitching, stopped in hold repair
     - -44.7
     - -203.7
     - -56.8
     - \-
     - \-
     - \-
     - ``cts-make-01.rst``
   * - grt-01
     - d71e329
     - global route, ideal clocks
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``grt-01.rst``
   * - cov-01
     - 682f548
     - RTL coverage, 99.4% of lines and 99.1% of branches
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``cov-01.rst``
   * - ci-02
     - 682f548
     - CI, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - signoff-00
     - a6825d8
     - whole sign-off run, no routed database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``signoff-00.rst``
   * - cts-05
     - 2aee304
     - clock tree after scan stitching, placement parasitics
     - -35.5
     - -95.0
     - +8.4
     - \-
     - \-
     - \-
     - ``cts-05.rst``
   * - place-03
     - 9a17b81
     - placement, ideal clocks
     - +0.4
     - 0.0
     - \-
     - \-
     - \-
     - 13,108
     - ``place-03.rst``
   * - cts-06
     - 9bfdee4
     - clock tree trial on the cts-05 scan database
     - -24.8
     - -81.3
     - +6.6
     - \-
     - \-
     - \-
     - ``cts-06.rst``
   * - cts-07
     - 9bfdee4
     - clock tree after scan stitching, placement parasitics
     - -19.7
     - -36.5
     - +7.6
     - \-
     - \-
     - 14,518
     - ``cts-07.rst``
   * - cts-07 route
     - 9bfdee4
     - global route, stopped with overflow beside ram[3]
     - \-
     - \-
     - \-
     - over 0, not converged
     - \-
     - \-
     - ``cts-07.rst``
   * - ci-03
     - b95e3f3
     - CI with coverage, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - route-01
     - d4dced5
     - detailed route and GDS, no setup repair at global route
     - -202.3 (global route)
     - -7,307.6 (global route)
     - -4.4 (global route)
     - 0
     - 0
     - 14,568
     - ``route-01.rst``
   * - signoff-01
     - 05bd6db
     - whole sign-off run on route-01, both modes
     - -249.7
     - -11,570
     - -10.7 (FF)
     - 0
     - 0
     - 14,568
     - ``signoff-01.rst``
   * - ci-04
     - e37eabe
     - CI with coverage, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - place-04
     - 2461f4c
     - placement, ideal clocks, fixed outline and port buffers
     - +1.3
     - 0.0
     - \-
     - \-
     - \-
     - 13,203
     - ``place-04.rst``
   * - cts-09 to cts-12
     - fe9ac5b
     - clock tree trials on the place-03 scan database, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``cts-09.rst``
   * - cts-13
     - fe9ac5b
     - clock tree after scan stitching, placement parasitics
     - -14.4
     - -18.5
     - +8.4
     - \-
     - \-
     - 15,094
     - ``place-04.rst``
   * - route-02
     - fe9ac5b
     - global route of cts-13, stopped in detailed route for run route-03
     - -38.2 (global route)
     - -128.3 (global route)
     - -17.1 (global route)
     - 0
     - \-
     - 15,148
     - ``route-03.rst``
   * - cts-14
     - 2d30b28
     - clock tree with the entry taps' twin gate, placement parasitics
     - +0.6
     - 0.0
     - +9.9
     - \-
     - \-
     - 15,132
     - ``cts-14.rst``
   * - route-03
     - fe9ac5b
     - detailed route of cts-14, 0 violations
     - -40.0 (global route)
     - -235.3 (global route)
     - -0.4 (global route)
     - 0
     - 0
     - 15,158
     - ``route-03.rst``
   * - eco-01
     - b15b733
     - ECO on route-03, shift and func passes, whole block routed again
     - -56.0
     - -860.0
     - -22.6 (FF)
     - \-
     - 0
     - 15,173
     - ``eco-01.rst``
   * - ci-05
     - 708c36a
     - CI with coverage, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - signoff-02
     - b15b733
     - whole sign-off run on eco-01, both modes, with the own checks
     - -56.0
     - -860
     - -22.6 (FF)
     - 0
     - fail (re-encoded wires)
     - 15,173
     - ``signoff-02.rst``
   * - eco-02
     - 7bc5ca3
     - ECO func pass again, database written before extraction; killed out of memory in detailed route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco-01.rst``
   * - release-1.0
     - b15b733
     - release run (--release) on eco-01 with the final configuration
     - -56.0
     - -860
     - -22.6 (FF)
     - 0
     - fail (re-encoded wires)
     - 15,173
     - ``release-1.0.rst``
   * - ci-06
     - 55d847a
     - CI with coverage, global placement without timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - eco-03
     - c0c10b8
     - ECO on route-03 routing only the changed nets, func round 1 (then the resume mode)
     - -77.6
     - -1,365.4
     - -22.7 (FF)
     - \-
     - 0
     - \-
     - ``eco-03.rst``
   * - signoff-eco03
     - c0c10b8
     - ``--only routing,drc,lvs,antenna`` on eco-03's round 1
     - \-
     - \-
     - \-
     - \-
     - lvs pass, 1 router marker, 6 M6/M7 width markers
     - \-
     - ``eco-03.rst``
   * - signoff-03
     - 94dbe49
     - whole sign-off run on eco-03, both modes, with the own checks (clock report fails on insertion)
     - -77.6
     - -1,365
     - -22.7 (FF)
     - 0
     - 6 (M6/M7 width on trunk jogs), LVS pass
     - \-
     - ``signoff-03.rst``
   * - ci-07
     - 94dbe49
     - CI on a fresh clone with an empty HOME, passed in 10 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - ci-08
     - a1bb7d7
     - CI on a fresh clone with an empty HOME, passed in 9 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - cts-15
     - b0a496c
     - clock tree of cts-14 with the trunk rule at three times the minimum width
     - +0.6
     - 0.0
     - +9.9
     - \-
     - \-
     - 15,132
     - ``route-04.rst``
   * - ci-09
     - b0a496c
     - CI on a fresh clone with an empty HOME, passed in 9 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - route-04
     - b0a496c
     - detailed route of cts-15, 0 violations, setup repaired twice at global route
     - +23.1 (global route); -25.3 (extracted, after the ECO's shift pass)
     - 0.0 (global route); -356.0 (extracted)
     - -0.1 (global route); -14.3 (FF, extracted)
     - 0
     - 0
     - 15,187
     - ``route-04.rst``
   * - signoff-route04
     - b0a496c
     - ``--only routing,drc`` on route-04 as routed, without the ECO
     - \-
     - \-
     - \-
     - \-
     - 0 judged markers, 0 router violations (only the stale pending rows fail)
     - \-
     - ``route-04.rst``
   * - eco-04
     - a1bb7d7
     - ECO func round on route-03, 4 threads; stopped in its detailed route
     - +9.6 (own view)
     - \-
     - +5.0 (own view)
     - \-
     - \-
     - \-
     - ``eco-05.rst``
   * - eco-05
     - b0a496c
     - ECO on route-04 by ``make views``; route of the 375 changed nets stuck at 3,692 violations, stopped in attempt 4
     - -25.3 before, +10.1 (own view)
     - -356.0 before
     - -14.3 (FF) before, +5.1 (own view)
     - \-
     - 3,692 router violations
     - \-
     - ``eco-05.rst``
   * - signoff-04
     - b0a496c
     - whole sign-off run on route-04 as routed, without the ECO, not recorded (FAIL: stale pending rows, record)
     - -25.3
     - -357
     - -3.7 (FF); shift -40.7 (FF)
     - 0
     - 0 judged markers, LVS pass
     - 15,187 (route-04)
     - ``signoff-04.rst``
   * - eco-06
     - e277d8b
     - ECO func round on route-04 with every signal net but the clocks routed again; 0 router violations
     - -37.6 (extracted by the stage)
     - -477.7
     - +1.6 (FF)
     - \-
     - 0 router violations
     - 15,206
     - ``eco-06.rst``
   * - signoff-05
     - cbd2dbd
     - whole sign-off run on eco-06 (recorded) beside ``make own-checks``; every own check passes
     - -37.6
     - -478
     - func pass; shift -3.0 (FF)
     - 0
     - DRC 0 judged markers; 129 router spacing markers beside the trunk; LVS pass
     - 15,206
     - ``signoff-05.rst``
   * - ci-10
     - 7583123
     - CI on a fresh clone with an empty HOME, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - eco-07
     - f12c7b7
     - ECO shift pass and func round on route-04, trunk nets routed again with the signal nets; 0 router violations, 0 router-rule markers (``--only routing``)
     - -19.6 (extracted by the stage)
     - -32.6
     - -1.0 (FF)
     - \-
     - 0 router violations, 0 router-rule markers
     - 15,235
     - ``eco-07.rst``
   * - eco-08
     - fc1d62b
     - second ECO func round with useful skew, on eco-07; 0 router violations; sign-off timing on it (``--only slack,clocks,electrical``): shift hold -5.9 ps (FF), removal -1.5 ps, clock slew and electrical pass
     - -6.2
     - -6.2
     - func +0.8 (FF); shift -5.9 (FF)
     - \-
     - 0 router violations
     - 15,247
     - ``eco-08.rst``
   * - eco-09
     - a30301a
     - third ECO func round with hold repaired in shift before its route, on eco-08; 0 router violations; ``--only slack,routing`` on it: setup -3.9 ps on 2 endpoints, every hold check passes, 0 router-rule markers
     - -3.9
     - -6.9
     - +6.1 (shift, FF)
     - \-
     - 0 router violations, 0 router-rule markers
     - 15,265
     - ``eco-09.rst``
   * - signoff-06
     - 072ebc5
     - whole sign-off run on eco-09 (recorded) beside ``make own-checks``; SIGNOFF OPEN, every check but slack passes; every own check passes
     - -3.9
     - -6.9
     - +6.1 (FF), both modes
     - 0
     - DRC 0 judged markers; router rules pass; LVS pass
     - 15,265
     - ``signoff-06.rst``
   * - ci-11
     - a2b9d12
     - CI on a fresh clone with an empty HOME, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - eco-10 round 4
     - d452cca
     - fourth ECO func round on eco-09, useful skew open to flops within the setup margin (11 flops delayed); stopped in its route once the threshold step had closed setup without one
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco-10.rst``
   * - eco-10
     - f7e7dca
     - threshold swaps of 14 cells on eco-09's route, no wire changed; ``--only slack`` on the same swaps passes every timing item
     - +11.0
     - 0.0
     - +6.1 (FF), both modes
     - \-
     - no wire changed
     - 15,265
     - ``eco-10.rst``
   * - signoff-07
     - 3cf5374
     - whole sign-off run on eco-10 (recorded) beside ``make own-checks``; SIGNOFF PASS, 28 checks pass; every own check passes
     - +11.0
     - 0.0
     - +6.1 (FF), both modes
     - 0
     - DRC 0 judged markers; router rules pass; LVS pass
     - 15,265
     - ``signoff-07.rst``
   * - signoff-08
     - b78f691
     - release 1.1: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone over the kept build, no stage rerun; SIGNOFF PASS, every own check passes
     - +11.0
     - 0.0
     - +6.1 (FF), both modes
     - 0
     - DRC 0 judged markers; router rules pass; LVS pass
     - 15,265
     - ``release-1.1.rst``
   * - release-1.1
     - b78f691
     - ``signoff run --release`` on the same build; SIGNOFF PASS, 28 checks
     - +11.0
     - 0.0
     - +6.1 (FF), both modes
     - 0
     - DRC 0 judged markers; router rules pass; LVS pass
     - 15,265
     - ``release-1.1.rst``
   * - drc-seeds
     - b78f691
     - ``--only drc --seed`` 2, 3 and 4 on the release build, 58 windows each: 0 judged markers in every draw
     - \-
     - \-
     - \-
     - \-
     - DRC 0 judged markers
     - 15,265
     - ``release-1.1.rst``
   * - ci-12
     - de706ac
     - CI on a fresh clone with an empty HOME, passed in 8 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - clean-01
     - de706ac
     - build from synthesis in a fresh clone, stopped after routing: byte for byte the kept build through the clock tree, a different detailed route (0 violations)
     - +23.1 (global route)
     - 0.0 (global route)
     - -0.1 (global route)
     - 0
     - 0 router violations
     - \-
     - ``clean-01.rst``
   * - clean-02
     - 1de6ec3
     - ECO stage, views, sign-off run and own checks on run clean-01's route in the same fresh clone; SIGNOFF FAIL on one func setup path (a shift hold buffer on ``d2d_wr_valid``); every other check and every own check pass
     - -4.3
     - -4.3
     - +5.3 (fast)
     - 0
     - 0 judged
     - 12,267
     - ``clean-02.rst``
   * - eco-11
     - 476d21d + change
     - round 3 and the threshold step again on clean-02's round 2, with shift hold buffers kept off the nets of func setup paths under 50 ps; ``--only slack`` passes every timing item
     - +12.0
     - 0.0
     - +3.6 (fast)
     - 0
     - \-
     - \-
     - ``eco-11.rst``
   * - slew-01
     - b8a3e1e + probe
     - read-only probe on release 1.1's layout: the entry gate copy behind the worst clock pin sized from ICGx4 to ICGx5 takes the worst clock pin from 59.6 to 55.5 ps at the typical corner, and its registers' clocks 1 to 2 ps earlier
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``slew-01.rst``
   * - clean-03
     - b8a3e1e
     - ECO, views, sign-off and own checks on clean-01's route, in a clean clone: ``SIGNOFF PASS``, but the clock report's insertion misses, 350.1 ps against 350 ps at ``u_table.entry[40].stored[30]``
     - +12.0
     - 0.0
     - +3.6 (fast)
     - 0
     - 0
     - 12,267
     - ``clean-03.rst``
   * - clean-04
     - d63c414
     - threshold step, a new last ECO step that takes the last trim off the latest entry gate copy, views, sign-off and own checks on clean-03's rounds, in the clean clone: ``SIGNOFF PASS`` and every own check passes (insertion 339.2 ps, skew 67.3 ps)
     - +12.0
     - 0.0
     - +3.6 (fast)
     - 0
     - 0
     - 12,267
     - ``clean-04.rst``
   * - release-1.2
     - 329a019
     - ``signoff run --release`` on run clean-04's build in the clean clone: ``SIGNOFF PASS ect: 28 passed``; release 1.2
     - +12.0
     - 0.0
     - +3.6 (fast)
     - 0
     - 0 judged
     - 12,267
     - ``release-1.2.rst``
   * - clean-05
     - a892970
     - threshold step, the last ECO step with the review's fixes, views, sign-off and own checks in the clean clone: the same layout as clean-04 byte for byte, ``SIGNOFF PASS`` and every own check passes
     - +12.0
     - 0.0
     - +3.6 (fast)
     - 0
     - 0
     - 12,267
     - ``clean-05.rst``
   * - fresh-01
     - c71bfd7
     - one ``make signoff`` from an empty build folder: stopped in the last ECO step with DRT-1231, no verdict
     - +10.2 (repair's view, threshold step)
     - \-
     - +6.4 (repair's view)
     - \-
     - 0 (detailed route)
     - \-
     - ``fresh-01.rst``
   * - eco-12
     - 9abfb3f, 456d23c
     - trial of the new round result and clock edits on run clean-05's kept build, stopped before the route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco-12.rst``
   * - fresh-02
     - 9abfb3f
     - one ``make signoff`` from an empty build folder, stopped in placement to take the review's fixes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``fresh-02.rst``
   * - fresh-03
     - 456d23c
     - one ``make signoff`` from an empty build folder, stopped in the second ECO round at the landing window: first round routed with 0 violations, clock-pin slew 69.2 ps after the slew mend sized an entry gate copy up
     - -38.6
     - -242.9
     - +0.9 (shift)
     - 0
     - 0 (detailed route)
     - \-
     - ``fresh-03.rst``
   * - fresh-04
     - f58bde8
     - one ``make signoff`` from an empty build folder, stopped in placement to take the threshold trial
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``fresh-04.rst``
   * - cts-16
     - 62f6e84 with a patch
     - trial of row E1's split of entry gate copies whose registers lie more than 20 um apart, clock stage only: 2,000 copies, largest spread 20.0 um
     - -1.8
     - -1.8
     - +9.3
     - \-
     - \-
     - 15,639
     - ``cts-16.rst``
   * - eco-13
     - 428a784 with a changed copy
     - trials of the first ECO round's setup repair margin on run fresh-03, in the repair's view, not routed
     - -17.5 (best)
     - -45.1
     - +8.0
     - \-
     - \-
     - \-
     - ``eco-13.rst``
   * - ci-17
     - 4ef9223
     - CI on a fresh clone with an empty HOME and 4 flow threads, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - fresh-05
     - 428a784
     - one ``make signoff`` from an empty build folder, stopped in the first ECO round: route 0 violations in 40 minutes, the entry gate copy at 60.6 ps would have kept every round open
     - -42.9 (repair's view)
     - -232.2
     - +8.0 (repair's view)
     - 0
     - 0 (detailed route)
     - \-
     - ``fresh-05.rst``
   * - cts-17
     - 84d593d
     - clock stage only: 192 registers handed to a nearer entry gate copy, worst slow clock pin 53.2 ps on placement parasitics
     - +0.1
     - 0.0
     - +9.8
     - \-
     - \-
     - 15,132
     - ``cts-17.rst``
   * - fresh-06
     - 84d593d
     - one ``make signoff`` from an empty build folder: one ECO round and the threshold trial, SIGNOFF PASS and every own check in 3 h 22 min
     - +10.3
     - 0.0
     - +3.0
     - 0
     - drc passed
     - 12,300 (cells)
     - ``fresh-06.rst``
   * - release-1.3
     - 84d593d
     - ``signoff run --release`` on run fresh-06's build in the same clone: SIGNOFF PASS ect: 29 passed
     - +10.3
     - 0.0
     - +3.0
     - 0
     - 0 judged in 58 windows
     - 12,300 (cells)
     - ``release-1.3.rst``
   * - cts-18
     - 3ca7c52
     - clock stage only, rows D1 and D4: the same ``4_cts.odb`` as run fresh-06's, byte for byte; each name check seen to fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``cts-18.rst``
   * - fresh-07
     - 84d593d
     - a second ``make signoff`` from an empty build folder: SIGNOFF PASS and every own check in 3 h 22 min, every stage's database equal to run fresh-06's byte for byte
     - +10.3
     - 0.0
     - +3.0
     - 0
     - drc passed
     - 12,300 (cells)
     - ``fresh-07.rst``
   * - ci-18
     - f64c957
     - CI on a fresh clone with an empty HOME, passed in 9 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - drc-02
     - 84d593d
     - four more DRC draws (seeds 2 to 5) on the release 1.3 build: each 0 judged markers in 58 windows
     - \-
     - \-
     - \-
     - \-
     - 0 judged in each draw
     - \-
     - ``release-1.3.rst``
   * - cts-19
     - 3ca7c52 with a trial patch
     - trial of rows D2 and D3 (repeated hand-off sweep, SE after the hand-off) up to global route, not adopted: 164 copies with a far register against 178, 43 more trims
     - +18.6 (global route)
     - \-
     - +0.1 (global route)
     - 0
     - \-
     - 12,147 (cells, after the clock stage)
     - ``cts-19.rst``
   * - ci-19
     - 40d7e34
     - CI on a fresh clone with an empty HOME, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - log-sweep-01
     - 23ce2b4
     - the log removal ECO's bench: ``test=log_sweep`` fails on the frozen RTL with the lost entry and every run passes on the patched copy, mutants 100% and 100%, coverage 99.4% and 99.2%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``log-sweep-01.rst``
   * - eco-log-01 to eco-log-03
     - 23ce2b4 and trial edits
     - log removal ECO trials on release 1.3's layout: 145 and then 114 cells added, detailed route left 297, 228 and 212 violations beside the log macro
     - \-
     - \-
     - \-
     - \-
     - 297, 228, 212 (router)
     - \-
     - ``eco-log-01.rst``
   * - ci-20
     - 23ce2b4
     - CI on a fresh clone with an empty HOME, stopped after 66 minutes beside run eco-log-03's route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - ci-21
     - 82b5a43
     - CI on a fresh clone with an empty HOME, with the log removal ECO's bench, mutants and coverage, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - eco-log-04 and eco-log-05
     - d030eb9 and its parent
     - log removal ECO trials: taking the wires off the 150 nets named in the violations, and then off the 2,736 nets whose guides cross them, each gave 212 violations again
     - \-
     - \-
     - \-
     - \-
     - 212 (router)
     - \-
     - ``eco-log-01.rst``
   * - scan-limit-01
     - 2f80389 and the next commit
     - the scan chain limit checks on run fresh-08's placement and chain list: pass on it, fail on a list with two chains joined, on no list, and in the scan stage with eight port pairs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``scan-limit-01.rst``
   * - ci-22, ci-23
     - b4c3c16, 17edb8a
     - CI on fresh clones with an empty HOME, passed in 7 minutes each; ci-23 with the repaired log in ``rtl/`` and the chain list checked on CI's own scan stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - fresh-08
     - 2f80389
     - one ``make signoff`` from an empty build folder with the repaired log in ``rtl/``: stopped at global route with 16 overflow in one column over ram[3]
     - \-
     - \-
     - \-
     - 16
     - \-
     - \-
     - ``fresh-08.rst``
   * - fresh-09
     - f59904d
     - one ``make signoff`` from an empty build folder, release 1.4's build: routed with 0 violations; the ECO kept its second func round at -53.5 ps after its route, clock-pin slew 60.8 ps on one entry gate copy round ram[3]; the third round ended worse; the ECO stage then stopped on func setup, so no sign-off run
     - -53.5
     - -725.9
     - +4.6
     - 0
     - 0 (router)
     - \-
     - ``fresh-09.rst``
   * - cts-20
     - f59904d and the clock stage of the next commit
     - clock stage trial on run fresh-09's scan database: a tap slice that holds a macro is cut at its centre line; entry gate copies with registers on both sides of a macro fall from 123 to 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``cts-20.rst``
   * - eco-14
     - 4c4b989 with a changed copy
     - first ECO round on run fresh-09's shift pass with useful skew: with the setup repair (a) killed by the out-of-memory killer in its route; without it (b) routed
     - -26.1 (b)
     - -196.3 (b)
     - -1.0 (b)
     - \-
     - 0 (router)
     - \-
     - ``eco-14.rst``
   * - fresh-10
     - 4c4b989 to detailed route, afa876a's ECO stage
     - one ``make signoff`` from an empty build folder, stopped in the first ECO round and started again on commit afa876a (useful skew in every round, no setup repair), which redid only the ECO stage: routed with 0 violations; hold and clock-pin slew met; the ECO stage stopped on func setup after the threshold step, so no sign-off run
     - -33.2
     - -356.9
     - +5.3
     - 0
     - 0 (router)
     - \-
     - ``fresh-10.rst``
   * - fresh-11
     - a51f7b8
     - one ``make signoff`` from an empty build folder, with the placement's net weights taken from real slacks: global route +2.2 ps, routed with 0 violations; hold and clock-pin slew met; the ECO stage stopped on func setup after the threshold step, on four ``d2d_wr_valid`` paths, so no sign-off run
     - -36.2
     - -98.8
     - +6.8
     - 0
     - 0 (router)
     - \-
     - ``fresh-11.rst``
   * - fresh-12
     - 5e58caa
     - one ``make signoff`` from an empty build folder, with the port fences: the three flow-control ports' registers within 10.1 um of their pins; clock tree -12.3 ps; stopped at global route with 12 overflow beside and over ``ram[3]``
     - -12.3 (clock tree)
     - -18.2 (clock tree)
     - +8.6 (clock tree)
     - 12
     - \-
     - 15,144 (clock tree)
     - ``fresh-12.rst``
   * - fresh-13
     - d877019
     - one ``make signoff`` from an empty build folder, with the port fences and M4 and M6 derated 0.05 and 0: global route +21.1 ps with no overflow, routed with 0 violations, ECO round 2 and 115 threshold swaps to +10.0 ps; sign-off failed equiv, rtl, gatesim, power, ir (the clock stage's scan restitch tied the tag logic of ``u_flow.located_tag[5]`` to another flop) and crossings (a stale entry)
     - +10.0
     - 0.0
     - +4.2
     - 0
     - 0 (router), DRC pass
     - 12,275
     - ``fresh-13.rst``
   * - fresh-14
     - 7750f9c
     - one ``make signoff`` from an empty build folder with the clock stage's restitch fix: the restitch changed no connection outside the chains; global route +23.4 ps with no overflow; routed with 0 violations; -58.5 ps entering the first ECO round, where the session's end stopped it, with no verdict
     - +23.4 (global route)
     - 0.0 (global route)
     - +0.1 (global route)
     - 0
     - \-
     - \-
     - ``fresh-14.rst``
   * - fresh-15
     - 090d05c
     - one ``make signoff`` from an empty build folder, the flow of commit 179d42a: routed with 0 violations, ECO round 2 and 281 threshold swaps to +10.1 ps; stopped at the latest-sink step, 23 write-path clock pins up to 368.3 ps against 350 ps (372.9 ps on the routed database); a sign-off run on that step's database in a separate folder passed the function, slack, electrical, layout and power checks and failed clocks (port skew 55.6 ps against 45.45 ps, the same leaves)
     - +10.1
     - 0.0
     - +4.0
     - 0
     - 0 (router), DRC pass in the probe
     - 12,294 (the probe)
     - ``fresh-15.rst``
   * - one-decoder-01
     - the commit that added the test
     - the bench on the one-decoder build (``make ci-one-decoder``): nine runs pass with a latency of 6 cycles; with the fault ``(DECODERS == 0) ? 4 : 3`` for ``STAGES`` in ``ect_flow_control`` all nine fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``one-decoder-01.rst``
   * - eco-route-test-01
     - 51dd58a
     - the ECO stage's route recovery against a stand-in router (``make ci-eco-route``): nine checks pass; five fail when no second route is allowed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco-route-test-01.rst``
   * - ci-31
     - b0fd5b4
     - CI on a fresh clone with an empty HOME, passed in 8 minutes, with the ECO route recovery test and the one-decoder bench and its fault
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - fresh-16
     - 51dd58a (the stage inputs of b0fd5b4)
     - one ``make signoff`` from an empty build folder with the ECO route recovery: routed with 0 violations, ECO round 3 and 235 threshold swaps to +10.0 ps; the latest-sink step printed its miss (376.5 ps, 27 pins) and went on; sign-off failed routing (12 M6 spacing markers on trim nets that the step routed again beside kept trunk wires), clocks open (port skew 58.1 ps); own clock check missed insertion, skew and port-register spread
     - +10.1
     - 0.0
     - +5.1
     - 0
     - 0 (router), 12 (sign-off routing check), DRC pass
     - 12,306.6
     - ``fresh-16.rst``
   * - ci-32
     - 851f27f
     - CI on a fresh clone with an empty HOME, passed in 7 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - clock-split-01
     - 4c9fb59 (on run fresh-16's databases)
     - trial of ``flow/clock_split.tcl`` on run fresh-16's global routes: ``clknet_1_0__leaf_clock_write_tap_6`` (181.5 um routed, 39.6 ps of wire delay) split, 5 of 14 leaves moved, their registers 338.9 to 301.2 ps, latest core_clk sink 355.0 to 331.4 ps at global route
     - +3.2 (global route, before repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``clock-split-01.rst``
   * - eco-route-test-02
     - 4c9fb59
     - the route recovery test with the trunk case: ten checks pass; seven fail with no second route, one with the trunk kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco-route-test-02.rst``
   * - fresh-17
     - 4c9fb59
     - one ``make signoff`` from an empty build folder with the clock split: global route overflow 0, ``clknet_1_0__leaf_clock_write_tap_6`` split (its moved registers 340.5 to 309.1 ps at global route); then the stage's ``repair_design`` stopped with EST-0104 (inconsistent parasitics state); no verdict
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``fresh-17.rst``
   * - insertion-trunk-01
     - 4c9fb59 (on run fresh-16's last ECO round)
     - the threshold and latest-sink steps with the trunk routed again: 31 trims off, 134 trunk nets routed again, 0 router violations; sign-off's routing check finds no marker (12 in run fresh-16); func setup +6.7 ps, hold +4.1 ps
     - +6.7
     - \-
     - +4.1
     - \-
     - 0 (router), 0 (sign-off routing check)
     - \-
     - ``insertion-trunk-01.rst``
   * - ci-33
     - afb50f6
     - CI on a fresh clone with an empty HOME, passed in 8 minutes, with the route recovery test's trunk case
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci-01.rst``
   * - fresh-19
     - fb954ac
     - one ``make signoff`` from an empty build folder with the clock split and the trunk's second route: ``clknet_1_0__leaf_clock_write_tap_6`` split at global route, routed with 0 violations, ECO round 1 kept and 327 threshold swaps; latest sink 340.2 ps; ``SIGNOFF PASS ect: 28 passed``, every own check passed; release 1.4
     - +10.0
     - 0.0
     - +0.8
     - 0
     - 0 (router), routing check pass, DRC pass
     - 12,305.0
     - ``fresh-19.rst``
   * - release-1.4
     - 83928a0 (on run fresh-19's build)
     - ``signoff run --release`` with an empty ``signoff/pending`` and run fresh-19's recorded figures: ``SIGNOFF PASS ect: 29 passed``, record 20 of 20
     - +10.0
     - 0.0
     - +0.8
     - \-
     - routing and DRC pass
     - 12,305.0
     - ``release-1.4.rst``
