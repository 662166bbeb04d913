Run eco-10: threshold swaps on run eco-09's route
=================================================

The ECO stage's last step (``flow/eco_vt.tcl``) at commit f7e7dca, by
``flow/background.sh eco`` on 14 threads, on run eco-09's routed
database (``build/ect/6_eco_func3.odb``) and its extraction. The shift
pass and the three func rounds are runs eco-07 to eco-09, adopted with
``make -t build/ect/6_eco_func3.odb``: this commit changes
``flow/eco.tcl`` only where it wrote the final database, which the new
step now writes, and no round's database depends on that. A clean build
also runs the shift pass with the shift constraints in their new order
(run eco-09's record), so its repairs would differ there.

Why this step
-------------

Each func round routes every signal net again, and that route moved the
worst paths by more than the rest of the 25 ps margin: runs eco-07,
eco-08 and eco-09 left -19.6, -6.2 and -3.9 ps. Run eco-09's two misses
(``u_flow.head_read_address[1]`` to ``u_table.head[26]`` and
``u_table.head[9]``) met before its route. The kit's LVT, RVT and SLVT
libraries draw every cell with the same outline, pins and obstructions;
their LEFs differ only in the threshold implant layers (a comparison of
the three files with the flavour suffix taken out). A cell swapped to a
lower threshold of the same cell therefore keeps every wire, and the
extraction of the round's route still holds. The step finds the swaps
with ``repair_timing -setup -sequence vt_swap`` and every other move
turned off, at a setup margin of 10 ps, checks that nothing but
thresholds changed, applies the swaps by odb in a new session, and checks
func hold there and shift hold in a third session.

The stage's lines::

  eco vt find: before: setup -3.9 ps on 2 endpoints, tns -6.9 ps, hold 6.1 ps on 0 endpoints
  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
  eco vt find: after, in the repair's view: setup 11.0 ps on 0 endpoints, tns 0.0 ps, hold 6.1 ps on 0 endpoints
  eco vt find: 14 cells to swap to a lower threshold, nothing else changed
  eco vt func: 14 swaps applied
  eco vt func: with the swaps: setup 11.0 ps on 0 endpoints, tns 0.0 ps, hold 6.1 ps on 0 endpoints
  eco vt shift: with the swaps: setup 5765.7 ps on 0 endpoints, tns 0.0 ps, hold 6.1 ps on 0 endpoints

The step took 10 minutes, with its own extraction. Design area stays
15,265 um2 at 61%.

The 14 swaps (``build/ect/6_eco_vt.swaps``): ``_077556_``, ``_077624_``,
``_085670_``, ``_090366_`` and ``_090369_`` (OA211x2), ``_077563_`` and
``_077591_`` (OR3x1), ``_077564_`` and ``_078915_`` (AND3x1),
``_077653_`` (OA21x2), ``_077656_`` (OAI21x1), ``_090373_`` (NAND2x1),
each from RVT to SLVT, and ``place8177`` (BUFx3) and ``place4788``
(BUFx6f) from LVT to SLVT.

.. list-table:: Before and after, func at the slow corner, the stage's extraction
   :header-rows: 1

   * - Figure
     - Run eco-09
     - Run eco-10
   * - Setup WNS
     - -3.9 ps
     - +11.0 ps
   * - Setup TNS
     - -6.9 ps
     - 0.0 ps
   * - Endpoints missing setup
     - 2
     - 0
   * - Hold WNS, func (fast)
     - +6.1 ps
     - +6.1 ps
   * - Hold WNS, shift (fast, scan_en free)
     - +6.1 ps
     - +6.1 ps
   * - Cells
     - as routed
     - 14 threshold swaps, no cell added, moved or resized

.. image:: pictures/eco-10.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

How the step came to be
-----------------------

Probes on a copy of run eco-09's database in ``build/vt-probe``, on 2
threads:

* ``repair_timing`` with the threshold move alone, in one session, ended
  with signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from
  ``odb::dbInst::swapMaster``: the router's callback marks a swapped
  cell's nets, and the router held no routes. ``global_route
  -start_incremental``, as in the func rounds, cured it.
* With the router loaded, the same session swapped 5 cells (margin 5 ps)
  and read +7.5 ps, and then ``design_is_routed`` failed: 19 nets of the
  swapped cells had no wires (ODB-0232). A plain ``swapMaster`` by odb on
  a cell of the same database kept its nets' wires. The step therefore
  finds the swaps in one session, writes no database there, and applies
  them by odb in another, which checks that every net keeps its wires.
* The split step on the probe (margin 10 ps) gave the same 14 swaps as
  this run, and ``signoff run signoff/ect.toml --only slack -D
  build=build/vt-probe --out build/signoff-vtprobe`` on its result
  (commit d452cca's configuration)::

    FAIL  slack        45 of 46 items passed, 280 s
            fail pending/*: nothing fails under the pending row ect:slack: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.010955 hold_slack_ns=0.006143

  Every timing item passed; the row ``ect:slack`` is removed.
* The step's check that only thresholds changed was seen to fail on a
  bad input: a copy of the script that also swapped ``place8177`` from
  BUFx3 (LVT) to BUFx4f (SLVT) stopped with ``place8177 changed from
  BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL, not only its threshold`` and
  ``1 changes other than threshold swaps``. A copy with a hold floor of
  10 ps stopped with ``func hold misses after the swaps (6.1 ps)``. The
  wire check failed on the second probe above.

The fourth round that was stopped
---------------------------------

Commit d452cca let the useful skew step take every capture flop within
the setup margin and added a fourth func round on run eco-09. Its func
session delayed 11 flops (7 and 4 in two passes; the view read +2.7 ps
after them), added 16 cells and resized 8, and its shift hold session
added one buffer::

  eco func4: skew pass 1: 7 flops behind 7 new clock buffers; setup 2.7 ps, hold 6.1 ps
  eco func4: skew pass 2: 4 flops behind 4 new clock buffers; setup 2.7 ps, hold 6.1 ps
  eco func4: after repair: setup -36.1 ps on 7 endpoints, tns -155.2 ps, hold 8.1 ps on 0 endpoints
  eco func4 shift hold: after repair: setup 5765.7 ps on 0 endpoints, tns 0.0 ps, hold 8.1 ps on 0 endpoints

The -36.1 ps is the doubled resistance of the estimate on nets that the
repairs touched, as in runs eco-08 and eco-09. Its route was stopped 12
minutes in (35,718 violations after the first pass) once the probe had
closed setup without a route, since another full route would move the
paths again. Commit f7e7dca returns the skew step and the rounds to run
eco-09's code and adds the threshold step; the fourth round's result is
not used.

What was not done
-----------------

No clean build ran this stage from synthesis. The sign-off run on this
layout is run signoff-07.
