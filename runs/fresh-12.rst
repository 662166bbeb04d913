Run fresh-12: release 1.4's build with the port fences
======================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 5e58caa beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh12-build``), on 14 threads, started at 00:55 UTC on
2026-12-30. It is the fifth build of release 1.4 from an empty folder. It
stopped at global route with 12 overflow, so it reached no detailed route.

The change
----------

In run fresh-11 the ECO stage ended at -36.2 ps on four paths from
``d2d_wr_valid`` to port registers of ``u_flow``, which the placement had
put at x = 59.5 um, 132 um west of the pin at x = 201.9 um on the south
edge. A probe on the placed database of commit 5a52618 (the same netlist
and floorplan as run fresh-11) measured, for each input port, the farthest
register that its combinational cone reaches:

.. list-table::
   :header-rows: 1

   * - Port
     - Pin (um)
     - Cone cells, registers
     - Farthest register (um)
     - Slack at placement (ps)
   * - ``mc_rd_valid``
     - (196.0, 72.8), north
     - 58, 15
     - 196.0
     - +2.2
   * - ``d2d_rd_credit``
     - (202.1, 0.1), south
     - 91, 17
     - 177.4
     - +0.1
   * - ``d2d_wr_valid``
     - (201.9, 0.1), south
     - 74, 13
     - 173.1
     - +5.1

Every other port with a register more than 100 um away has over 270 ps of
slack. The three flow-control inputs arrive late (the *Interface*'s input
budget) and pass up to ten cells before their registers, while the rest of
``u_flow`` has its ties to the west.

Commit 5e58caa adds ``flow/port_fences.tcl`` to the placement. Before the
timing-driven placement, it puts the cone cells and registers of these
three ports into two exclusive fences, 16 um wide, against the edge at
their pins (a cell in the cones of both edges stays free), runs a global
placement by wire length, takes the fences off, holds the fenced cells in
place through the timing-driven placement and frees them after it. The
step fails if a fenced register then lies more than 30 um from its pin; on
the unplaced floorplan it stopped with ``fence: 32 fenced capture
registers lie over 30.0 um from their pins``.

A first trial kept the fences through the timing-driven placement. The
placer then ran one of its two timing-driven iterations, so the fences
come off before it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 00:58
     - the same floorplan as run fresh-11, byte for byte
   * - placement and scan
     - 01:07
     - ``fence: south edge, 142 cells of 20.2 um2 in (194.0 1.1) - (210.0 3.8) um``, ``fence: north edge, 58 cells of 8.5 um2 in (188.0 70.7) - (204.0 71.8) um``; the farthest fenced capture register 10.1 um from its pin; worst setup -64.6 ps before the placement's repair (run fresh-11: -126.3 ps) and +1.0 ps after it (+0.1 ps); the three ports' worst paths +74.7, +8.6 and +13.2 ps; 13,194 um2 of cells
   * - clock tree
     - 01:12
     - setup -12.3 ps (tns -18.2 ps) and hold +8.6 ps with placement parasitics (run fresh-11: -17.6 ps, tns -31.8 ps, hold +8.0 ps)
   * - route: pin access, global route
     - 01:28
     - 12 overflow after 30 rounds (M2 1, M4 6, M6 5); the stage stopped with ``route: global route leaves 12 overflow``

The overflow
------------

Every one of the 12 GCells lies beside or over ``ram[3]`` (x = 142.0 to
150.4 um): eight in the column at x = 141.9 um on the macro's west edge and
at x = 149.3 um over its east part, one or two horizontal tracks over with
a capacity of 3 to 8, and four in the column at x = 147.1 um below the
macro, one track over at a capacity of 21 to 25. Run fresh-08 had stopped
on the same column at x = 147.1 um with 17 GCells, at 0.15 on M4 and 0.10
on M6. Across the die M4 and M6 carried 48.8% and 42.0% of their derated
resources, and no GCell elsewhere was over.

.. image:: pictures/fresh-12-congestion.png
   :width: 100%

The global route's congestion map (``flow/route_picture.py``): the column
over ``ram[3]``, fourth macro from the west, is the densest.

Next
----

Two trial global routes on this build's clock-tree database
(``ECT_STOP_AFTER_GRT=1``, 7 threads each, side by side) tried smaller
derates on the horizontal layers:

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustments
     - Overflow after 30 rounds
     - Timing at global route, after the repairs
   * - 1
     - M4 0.05, M6 0.00, the rest as before
     - 0
     - setup +21.1 ps, hold +0.0 ps, tns 0.0 ps (run fresh-11: +2.2 ps)
   * - 2
     - M2 0.35 as well
     - 0
     - stopped during its repairs, once trial 1 had passed

Commit d877019 takes the first, and run fresh-13 builds it from an empty
folder.
