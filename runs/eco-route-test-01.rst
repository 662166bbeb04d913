Run eco-route-test-01: the ECO stage's route recovery against a stand-in router
==================================================================================

A build of commit cbe8693 on two other machines stopped in the shift-hold
session of ECO round 3: ``eco func3 shift hold: 1 violations after detailed
route, attempt 1``, then ``Error: eco.tcl, 789 eco: detailed route leaves 1
violations; ECT_ECO_MODE=resume routes the nets that its report names``, and
``make signoff`` exited with 2 with no sign-off. At that commit the stage left
the resume to a second make by hand. ``eco_route_clean`` in
``flow/eco_route.tcl`` now routes again in the same session: the nets that the
report names lose their wires (a clock net keeps its wires unless a violation
names no other net) and the router runs again, at most three more times.

No routed database of this machine leaves a violation after the ECO's route,
so the recovery was not seen on a real route here. The test
``tests/eco_route/test_eco_route.tcl`` (``make ci-eco-route``, in ``make ci``)
drives it with a stand-in for ``detailed_route`` on a four-cell netlist of
kit cells: each call writes a report in the router's form naming the nets
that its script gives, and notes which nets had wires when it was called.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - one violation on net ``n1``, then a clean route
     - 0 violations returned, 2 routes, the second with wires on ``c`` and ``n2`` only,
       the first report kept as ``_1.rpt``
   * - a violation on ``n2`` that never clears
     - 1 violation returned after 4 routes (the caller then fails with the count)
   * - one violation naming clock net ``c`` and signal net ``n1``, then clean
     - 0 violations returned; ``c`` keeps its wires, ``n1`` loses them
   * - the first case with ``ECT_TEST_BREAK=1``, which allows no second route
     - ``FAIL, 5 failures``, exit 1

All nine checks passed with the recovery as written, at the commit that added
it.
