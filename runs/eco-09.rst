Run eco-09: the third func round, with hold repaired in shift before its route
===============================================================================

The third and last func round of the ECO stage of commit a30301a, by
``flow/background.sh eco`` on 14 threads, on run eco-08's result and the
extraction of its route. The shift pass and the first two rounds are runs
eco-07 and eco-08, adopted with ``make -t build/ect/6_eco_func2.odb``.
This commit changes the shift constraints (the scan_clk reference is
measured before scan_en is held, run eco-08's record), which the shift
pass of run eco-07 read in their old order: a clean build runs that pass
with the new order, and its repairs would differ. The rounds themselves run
the same code as in those runs.

The round repairs in func and writes its database; a second session reads
it with the shift constraints, repairs hold in shift with an 8 ps margin
and routes the round. Two earlier starts of this round were stopped after
their func repairs, which the third start repeated to the cell (run
eco-08's record and commit a30301a give the reasons). The stage's lines::

  eco func3: before: setup -6.2 ps on 1 endpoints, tns -6.2 ps, hold 0.8 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func3: clock slew: clock_entry_13_gate_8_1_cell (59.7 ps at the typical corner), 1 of 7 loads behind a new clock buffer at 177.0 12.0
  [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
  eco func3: skew pass 1: no flop qualifies
  [INFO RSZ-0051] Resized 168 instances: 12 up, 0 up match, 0 down, 156 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 18 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  eco func3: after repair: setup -39.5 ps on 7 endpoints, tns -176.6 ps, hold 8.0 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func3: 23 cells added, 163 resized, 0 moved
  eco func3: repairs written for the shift hold session
  eco func3 shift hold: before: setup 5881.8 ps on 0 endpoints, tns 0.0 ps, hold -5.4 ps on 19 endpoints, 0 slew and 0 capacitance violations
  [INFO RSZ-0046] Found 190 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 201 hold buffers.
  eco func3 shift hold: after repair: setup 5834.6 ps on 0 endpoints, tns 0.0 ps, hold 8.0 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func3 shift hold: 201 cells added, 0 resized, 0 moved
  eco func3 shift hold: 74537 signal and trunk nets lose their wires
  eco func3 shift hold: 0 violations after detailed route, attempt 1 (3093 s)
  eco func3 shift hold: after: setup 5761.5 ps on 0 endpoints, tns 0.0 ps, hold 6.1 ps on 0 endpoints, 0 slew and 0 capacitance violations

The round's last session holds the shift constraints, so the stage's final
report is of shift; func comes from the sign-off run on this layout (run
signoff-06). With the reference measured as sign-off measures it, the
shift view before the repair read -5.4 ps on 19 endpoints, where run
eco-08's sign-off timing had read -5.9 ps on 17.

.. image:: pictures/eco-09.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

The skew step found no flop to delay: the five table-head flops of run
eco-08 already have their buffer, and no other flop passed the hold and
launch bounds. The func repairs' view read -39.5 ps on an input path whose
nets it had estimated after touching them, as in run eco-08.

The detailed route converged in one attempt, in 48 minutes: 35,986,
3,868, 2,376, 124, 3, 2, 2 and 0 violations. 786.6 mm of wire and 929,195
vias; 15,265 um2 at 61%.

Sign-off before the recorded run
--------------------------------

``signoff run signoff/ect.toml --only slack,routing --out
build/signoff-pre06`` on this layout, at commit 3033d23, beside ``make
views``, to set the pending rows for the recorded run::

  OPEN  slack        44 of 45 items passed, 257 s
          fail setup/func/SS: -0.003918 ns (at least 0), u_flow.head_read_address[1]$_SDFF_PP0_/QN to u_table.head[26]$_DFFE_PP_/D; 2 of 27540 endpoints miss, by 0.006925 ns in all
  FAIL  routing      6 of 7 items passed, 437 s
          fail pending/*: nothing fails under the pending row ect:routing: remove the row
  figures: wire_length_um=7.8663e+05 period_ns=0.909 setup_slack_ns=-0.003918 hold_slack_ns=0.006143

Every hold and removal check passes in both modes and at every corner; the
worst is +6.1 ps. Func setup misses by 3.9 ps on ``u_table.head[26]`` and
by 3.0 ps on ``u_table.head[9]``, both from ``u_flow.head_read_address[1]``.
The router's rules pass. The rows ``ect:routing`` and ``ect:clocks`` are
removed, since nothing fails under them on runs eco-07, eco-08 and this
one (clocks on run eco-08), and ``ect:slack`` now gives these figures.

The two misses and the skew step
--------------------------------

A probe on this database with the stage's extraction reads the two
capture flops after the route:

=====================  ==========  =========  ============  ============  ===============
Flop                   Setup at D  Hold at D  Hold at SI    Launch slack  Late clock
=====================  ==========  =========  ============  ============  ===============
``u_table.head[26]``   -3.9 ps     +57.3 ps   +42.9 ps      +68.3 ps      313.3 ps
``u_table.head[9]``    -3.0 ps     +56.9 ps   +36.6 ps      +63.4 ps      310.2 ps
=====================  ==========  =========  ============  ============  ===============

The latest register clock is at 347.5 ps. Both flops pass every bound of
``flow/eco_skew.tcl``, and a skew buffer of about 18 ps would close both
paths. The step did not take them because it looks only at endpoints that
miss in the round's view, and before this round's route both met. Letting
the step take endpoints within the setup margin (25 ps) would have; that
and a fourth round were not tried in this session.
