Runs route-02 and route-03: routing the closure trees
=====================================================

Run route-02 routed run cts-13's database in build/ect, and run route-03
routed run cts-14's in build/ect2, both with the routing stage of commit
fe9ac5b on 14 threads: clock nets on M4 to M7, and setup repair at global
route switched on again. Route-02 was stopped by its process id during its
detailed route, once run cts-14 had shown the lower insertion and slew, so
that route-03 had the cores. Route-03's database then became build/ect.

.. image:: pictures/route-03.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

Global routing converged without overflow in both runs, with clock nets
held to M4 and above::

  Total          3464986       1344813           38.81%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 933289 um
  route: total overflow 0

.. image:: pictures/route-03-congestion.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
     - route-03
   * - Setup repair at global route
     - skipped
     - on
     - on
   * - Setup at global route, before and after repair
     - -202.3 ps, not repaired
     - -119.3 ps, -38.2 ps
     - -150.1 ps, -40.0 ps
   * - Hold at global route, after repair
     - -4.4 ps
     - -17.1 ps
     - -0.4 ps
   * - Setup TNS at global route
     - -7,307.6 ps
     - -128.3 ps
     - -235.3 ps
   * - Global route wire
     - not recorded
     - 938.5 mm
     - 933.3 mm
   * - Detailed route
     - 43 minutes, 0 violations
     - stopped
     - 43 minutes, 0 violations
   * - Routed wire, vias
     - 775 mm
     - \-
     - 785.8 mm, 955,804
   * - Cell area
     - 14,568 um2
     - 15,148 um2
     - 15,158 um2

Setup repair itself closed route-03 to +10.1 ps with its 10 ps margin
(``final | ... | 10.066``), but the report after hold repair and the
incremental global route read -40.0 ps on the path from ``u_syndrome[1]``
to the flow control's ``read_poisoned`` flag. Which of the two steps gave
the 50 ps back was not traced. The ECO stage repairs the rest on extracted
parasitics. Route-03's detailed route shared the machine with
route-02 for its first half and still took 43 minutes.
