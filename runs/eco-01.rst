Run eco-01: the first ECO on the routed block
=============================================

This is the ECO stage on run route-03's database in build/ect, on 14
threads. Its shift pass ran with the stage of commit 708c36a and its func
pass with that of commit b15b733, which differs only in the func pass's
slew repair (scan_en and scan_mode free). The first func pass of 708c36a
was stopped by its process id in its detailed route, because its repair
had left 33 slew violations, among them a BUFx10 that drove 98 loads at
406 ps. With both ports free, repair_design found 67 nets and buffered 61,
and 31 violations still stayed. Their cause was not traced.

.. image:: pictures/eco-01.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

The shift pass trimmed the mgmt delay chain from the shift clock report
and repaired hold in shift::

  eco clock: shift slow, mgmt tree -32.1 ps from the core_clk registers' mean, 15.3 ps a chain buffer
  eco clock: shift fast, mgmt tree -41.7 ps from the core_clk registers' mean, 9.4 ps a chain buffer
  eco clock: +3 chain buffers, worst offset 13.8 ps expected
  eco shift: after repair: setup 5886.2 ps on 0 endpoints, tns 0.0 ps, hold 0.2 ps on 0 endpoints, ...

The func pass repaired on the extracted wires and then routed the whole
block again from its guides, since trials on the route-01 database showed
that the detailed router does not resume from old wires in a new session.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - route-03, before the ECO
     - after the repairs, changed nets unrouted
     - eco-01, after the new route
   * - Shift hold, fast
     - -42.8 ps, 19 endpoints
     - +0.2 ps
     - not measured by the stage
   * - Func setup, slow
     - -72.4 ps, 88 endpoints, TNS -1,972.8 ps
     - +10.0 ps
     - -56.0 ps, 35 endpoints, TNS -860.0 ps
   * - Func hold, fast
     - -2.7 ps, 2 endpoints
     - +5.0 ps
     - -22.6 ps, 1 endpoint
   * - Slew violations, slow
     - 199
     - 31
     - 20
   * - Cells added and resized
     - \-
     - 138 added, 281 resized
     - \-
   * - Detailed route
     - \-
     - \-
     - 51 minutes, 0 violations, 786.1 mm, 956,245 vias
   * - Cell area
     - 15,158 um2
     - \-
     - 15,173 um2

The repairs met their margins, but the new route moved every net's wires,
and the final extraction found setup 56 ps short again, on 35 endpoints.
Repairing and then routing everything again does not converge, because the
route's own scatter is as large as the misses. The trials on the route-01
database also showed that the first pass of an ECO route in a session that
had extracted parasitics reached 1,278,518 violations at 30%, against
7,121 once the extraction ran in a child session. The next ECO must
therefore extract in a child session and route only the changed nets.
That was not done in this session.

A rerun of the func pass with the database written before extraction (run
eco-02, build/ect3, commit 7bc5ca3's stage) was killed by the kernel's
out-of-memory killer at 70% of its detailed route's first pass, with 15.7
GB resident, while the release sign-off run and the own checks' Verilator
builds shared the machine. It was not run again in this session, so the
fix is not yet shown on a layout.
