Run eco-06: the ECO on route-04 with every signal net routed again
=================================================================

The func round of the ECO stage of commit e277d8b, on 14 threads, on
build/ect's shift pass and its parasitics from run eco-05 (the shift pass,
its extraction and the clock-slew session are the same code in both
commits). ``build/ect/eco_func1.sh`` ran the Makefile's command for the
round, and ``make -t build/ect/6_final.odb`` then adopted the result. The
repairs are those of run eco-05, step for step::

  eco func1: before: setup -25.3 ps on 37 endpoints, tns -356.0 ps, hold -14.3 ps on 4 endpoints, 59 slew and 0 capacitance violations
  eco func1: after repair: setup 10.1 ps on 0 endpoints, tns 0.0 ps, hold 5.1 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func1: 106 cells added, 60 resized, 2 moved
  eco func1: 74157 signal nets lose their wires
  eco func1: 0 violations after detailed route, attempt 1 (3850 s)
  eco func1: after: setup -37.6 ps on 28 endpoints, tns -477.7 ps, hold 1.6 ps on 0 endpoints, 0 slew and 0 capacitance violations

.. image:: pictures/eco-06.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

Every signal net except the clock nets was routed again from its guides.
The route converged in one attempt, in 59 minutes, about half of it beside
run signoff-04: 25,795, 2,803, 1,626, 72, 16, 11, 11 and 0 violations, with
no DRT-1231. 784.5 mm of wire and 924,813 vias; 15,206 um2 at 61%.

.. list-table::
   :header-rows: 1

   * - Figure, extracted by the stage
     - route-04 after the shift pass
     - the repairs' own view
     - eco-06, routed
   * - Func setup, slow
     - -25.3 ps, 37 endpoints, TNS -356.0 ps
     - +10.1 ps
     - -37.6 ps, 28 endpoints, TNS -477.7 ps
   * - Func hold, fast
     - -14.3 ps, 4 endpoints
     - +5.1 ps
     - +1.6 ps
   * - Slew and capacitance violations
     - 59 and 0
     - 0 and 0
     - 0 and 0

Hold and slew now hold after the route. Setup came out 47.7 ps short of
the repairs' view, and 12.3 ps worse than before the ECO, with fewer
failing endpoints. The new wires of every net move every path: this is
the scatter that run eco-01 saw (-56.0 ps after a +10.0 ps repair), and
the repair's 10 ps margin is less than it. The worst path now runs from
``u_flow.head_read_address[1]`` through five buffers of its fanout tree
and an OA211x2 (169 ps) to ``u_table.head[0]``, and its capture clock
arrives 46 ps before its launch clock (269.5 against 315.5 ps). That path
is the table's read selection, whose fanout is architectural; no useful
skew or restructuring was tried.

The own clock report on the final database (``scripts/clock_report.tcl``)
passes every item: insertion 348.3 ps slow and 229.8 ps fast (limit 350),
skew 75.3 and 50.9 ps, trunk spread 24.7 and 26.8 ps, port registers 31.7
and 18.8 ps from the mean, the mgmt tree in shift +13.9 ps slow and -12.7
ps fast from the core registers' mean (the shift pass's trim), gated share
99.0%, SLVT share 14.9%. ``flow/eco_clock_slew.tcl`` on the final database
and its extraction, with a 60 ps target, found one clock pin at 60.7 ps at
the typical corner, behind ``clock_entry_13_gate_8_1_cell``, whose far load
the round had given a clock buffer.
