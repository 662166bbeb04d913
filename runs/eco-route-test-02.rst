Run eco-route-test-02: the trunk is routed again with a clock net that loses its wires
========================================================================================

``tests/eco_route/test_eco_route.tcl`` (``make ci-eco-route``, in ``make ci``)
at commit 4c9fb59, with the stand-in router of run eco-route-test-01. The
test's netlist gains a trunk net ``kt`` (a clock net with a non-default
rule, as the clock trunk's nets carry ``clock_trunk``), and a fourth case: a
violation that names clock net ``c`` alone, then a clean route. Since commit
4c9fb59 ``clear_reported_nets`` then takes the wires off ``c`` and off every
trunk net (``clear_trunk_wires``), so that the router routes them again
together; in run fresh-16 the latest-sink step had routed clock nets beside
kept trunk wires and sign-off found 12 M6 spacing markers there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - as written
     - ``PASS``, ten checks; case 4: 0 violations returned, wires at the
       second route on ``n1`` and ``n2`` only (``c`` and ``kt`` routed again)
   * - ``ECT_TEST_BREAK=1`` (no second route)
     - ``FAIL, 7 failures``, exit 1
   * - ``ECT_TEST_BREAK=trunk`` (``clear_trunk_wires`` replaced by one that
       takes no wire off)
     - ``FAIL, 1 failures``, exit 1: ``case 4, wires at the second route:
       n1 n2 expected, kt n1 n2 found``

The stand-in router checks which nets the recovery hands to the router, not
the router's spacing; whether the trunk routed again with the clock nets
comes out clean is for sign-off's ``routing`` check on a build.
