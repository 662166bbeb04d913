Run eco-14: the first ECO round with useful skew, with and without the setup repair
===================================================================================

Two trials of the first func round on run fresh-09's shift pass and its
extraction (``6_eco_shift.odb``, ``6_eco_func1.spef`` and the slew
session's list, copied from run fresh-09's build folder), each in a clone of
commit 4c4b989 with ``flow/eco.tcl`` changed outside the repository, run by
hand with the commands of the ``Makefile``'s first round (the func round,
its shift hold session and route, and ``flow/eco_round_result.sh``), from
04:14 UTC:

* eco-14a: the useful skew of ``flow/eco_skew.tcl`` in the first round as
  well (the flow ran it from the second round on), then the setup repair and
  the hold repair as before; 6 threads.
* eco-14b: the same useful skew, no setup repair, the hold repair as before
  (with its 25 ps setup margin); 4 threads.

Both ran beside the routing stage of run fresh-10, niced from 05:11.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - run fresh-09's round 1
     - eco-14a
     - eco-14b
   * - before, routed extraction
     - -39.9 ps, hold -5.4 ps
     - -39.9 ps
     - -39.9 ps
   * - after the skew passes (20 flops behind 12 buffers)
     - no skew pass
     - -22.0 ps
     - -22.0 ps
   * - after the repairs, in the repair's view
     - -81.0 ps (tns -1,844.8)
     - -81.0 ps (tns -1,762.9)
     - -22.0 ps (tns -268.2)
   * - nets that lose their wires for the repairs
     - 1,996
     - 1,809
     - 229
   * - routed and extracted, func setup
     - -71.5 ps (tns -898.8)
     - not routed: the route session was killed by the kernel's
       out-of-memory killer at about 05:45, with three detailed routes
       (this run's two and run fresh-10's) on 47 GB
     - -26.1 ps (tns -196.3)
   * - func and shift hold
     - -3.7 ps
     - \-
     - -1.0 ps
   * - clock-pin slew, typical corner
     - 59.3 ps
     - \-
     - 55.2 ps, no driver over 56 ps

eco-14b's lines::

  eco func1: skew pass 1: 19 flops behind 11 new clock buffers; setup -33.7 ps, hold -4.4 ps
  eco func1: skew pass 2: 1 flops behind 1 new clock buffers; setup -22.0 ps, hold -4.4 ps
  eco func1: after repair: setup -22.0 ps on 28 endpoints, tns -268.2 ps, hold 8.0 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco judge: func setup -26.1 ps, tns -196.3 ps, hold -1.0 ps, from build/ect/6_eco_func1.odb
  clock slew: typical corner, 12714 clock pins, worst 55.2 ps, 0 over 56.0 ps behind 0 drivers

So the setup repair took the same input from -22.0 to -81.0 ps in its own
view (in its first ten moves from -22.0 to -65.4 ps, at
``u_table.head[23]``), as it did in run fresh-09 without the skew, and
without it the routed round read 45 ps better than run fresh-09's. A
threshold step's find session on eco-14b's routed round (one thread, not a
make target) then took setup from -26.1 to -12.3 ps in its view with 123
swaps, so this round alone would not have closed run fresh-09's setup.

Commit afa876a takes eco-14b into the flow: every func round runs the
useful skew and none repairs setup. Run fresh-10 carries it.

Picture
-------

eco-14b's routed round, drawn by ``scripts/layout_picture.tcl``:

.. image:: pictures/eco-14-round1-layout.png
   :width: 100%
