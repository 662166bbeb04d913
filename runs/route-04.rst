Runs cts-15 and route-04: the trunk at three times the minimum width, and setup repaired twice at global route
===========================================================================================================

Run cts-15 built the clock tree again on run cts-14's scan database, and
run route-04 routed it, both with the stages of commit b0a496c on 14
threads, in a build folder of their own that then became build/ect. Two
causes from runs eco-03 and route-03 went into them:

* The ``clock_trunk`` rule drew the trunk at twice the minimum width on M6
  and M7. The kit forbids an M6 or M7 edge whose length is an even
  multiple of the minimum width, so the end of every short piece and every
  jog of a trunk net broke M6.W.3 or M7.W.3 (six markers in the sampled
  windows of run signoff-eco03). The rule now draws three times the
  minimum width (0.096 um), with the spacing still twice the minimum, so a
  piece between two tracks measures an odd multiple.
* Run route-03's setup repair at global route met its 10 ps margin
  (+10.1 ps), read -40.0 ps once the hold repair, legalisation and the
  incremental global route had run, and -72.4 ps routed and extracted.
  The repair now keeps a 30 ps margin, and a second repair (20 ps margin,
  then hold) works on the legalized cells and the new global routes of
  the nets that the first one changed.

.. image:: pictures/route-04.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

The clock tree is the same as run cts-14's: the trunk rule only acts once
the trunk is routed, and the stage's estimates and buffers came out equal
(trim target 310.7 ps, 7,327 hold buffers, worst setup +0.6 ps and hold
+9.9 ps on placement parasitics, 15,132 um2 at 61%).

Global routing converged without overflow, on the same congestion as run
route-03::

  Total          3464986       1344813           38.81%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 933289 um
  route: total overflow 0

.. image:: pictures/route-04-congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - route-03
     - route-04
   * - Setup before repair
     - -150.1 ps
     - -150.1 ps
   * - First setup repair, in its own view
     - +10.1 ps (10 ps margin)
     - +24.4 ps (30 ps margin, 118 endpoints; 974 resized, 138 buffers)
   * - After hold repair, legalisation and incremental global route
     - -40.0 ps
     - -63.2 ps (hold -0.5 ps)
   * - Second setup repair, in its own view
     - \-
     - +23.3 ps (14 endpoints; 263 resized, 225 buffers, 8 clones)
   * - Setup, hold, TNS at global route, worst of both corners
     - -40.0 ps, -0.4 ps, -235.3 ps
     - +23.1 ps, -0.1 ps, 0.0 ps
   * - Detailed route
     - 43 minutes, 0 violations
     - 37 minutes, 0 violations (21,018, 4,808, 94, 0 in passes 0, 1, 3, 4)
   * - Routed wire, vias
     - 785.8 mm, 955,804
     - 786.7 mm, 956,379
   * - Cell area
     - 15,158 um2
     - 15,187 um2

The first repair lost 88 ps to legalisation and the incremental global
route, more than in route-03, and the second repair won it back: on the
legalized cells the worst path has only 14 endpoints to mend, and its own
legalisation cost 0.2 ps. Which of the two steps of the first pass gave
the slack back was not traced.

The worst path at global route after both repairs runs from the input
``d2d_wr_valid`` to ``u_flow.write_gate_enable`` (+23.1 ps).

Routed and extracted (``flow/eco_extract.tcl`` on the database after the
ECO's shift pass, which adds 48 hold buffers and changes no func path),
the ECO's first func round read::

  eco func1: before: setup -25.3 ps on 37 endpoints, tns -356.0 ps, hold -14.3 ps on 4 endpoints, 59 slew and 0 capacitance violations

against -72.4 ps on 88 endpoints, TNS -1,969.0 ps and hold -11.4 ps for
run route-03 at the same point (run eco-03). Routing still costs about
48 ps against the global-route figure, so the margins above are kept. The
worst setup path runs from ``u_wr_path.in_data[65]`` to
``u_wr_path.raw_rs_check[26]``, and the worst hold path is again an input
of the macro ``u_buffer.ram[7]`` (``wdata_in[0]``), whose clock pin
arrives 46 ps after that of the register that feeds it at the fast
corner.

Run signoff-route04: DRC and router rules on the routed database
---------------------------------------------------------------

Route-04's database as it stands, with fillers and without the ECO, was
streamed by ``flow/final.tcl`` into a build folder of its own and judged by
``signoff run signoff/ect.toml --only routing,drc`` at commit b0a496c:

.. list-table::
   :header-rows: 1

   * - Item
     - Run signoff-eco03 (eco-03)
     - Run signoff-route04
   * - drc, judged rules
     - 2 M6.W.3 and 4 M7.W.3 on trunk jogs
     - 0 (258 rules, 58 of 288 windows; 31,428 markers in 14 rules that stock blocks break too, not judged)
   * - routing
     - 1 Metal_Spacing on M6 beside ``control_clock``
     - 0 violations, 0 shorts, 0 of 81,985 nets open, nothing above M7
   * - gds
     - 0 missing, 0 differing
     - 0 missing, 0 differing

Both checks failed only on their pending rows ``ect:drc`` and
``ect:routing``, under which nothing failed. The windows are a sample: the
other 230 windows were not checked.
