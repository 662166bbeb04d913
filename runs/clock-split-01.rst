Run clock-split-01: stretched leaf nets on run fresh-16's global routes
=========================================================================

Trial, not a build. Sessions outside the flow read run fresh-16's databases
(build folder of commit b0fd5b4) with both corners, ``constraints/func.sdc``
with propagated clocks and the flow's routing layers, on 8 threads.

The net
-------

On the routed database (``5_route.odb``), the nets of the leaf trees whose
driver and loads are all cells of the tree builder (403 nets), by routed
wire length:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Routed wire (um)
     - Load box, half perimeter (um)
   * - ``clknet_1_0__leaf_clock_write_tap_6``
     - 14
     - 181.5 (149.2 on M5, 27.4 on M4, 4.7 on M2, M3 and M6; 97 vias)
     - 53.0
   * - ``clknet_0_clock_read_tap_11`` (the next longest)
     - 8
     - 90.9
     - 58.8

Wire delay from the driver's output to its latest load, slow corner, late
arrival:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``clknet_1_0__leaf_clock_write_tap_6``
     - Next largest (``clknet_1_0__leaf_clock_read_tap_14``)
     - Latest sink below the net
   * - global routes (``5_1_grt.odb``, ``estimate_parasitics -global_routing``)
     - 39.6 ps
     - 15.0 ps
     - 355.0 ps (``u_wr_path.mc_wr_data[237]``)
   * - routed and extracted (``5_route.odb`` with the first ECO round's SPEF)
     - 42.0 ps
     - 15.0 ps
     - 371.4 ps

The same pin read 325.2 ps on placement estimates on the global-routed
database, so the global routes show the stretch and placement does not.

The split
---------

A session read ``5_1_grt.odb``, sourced ``flow/clock_split.tcl`` of commit
4c9fb59 and called ``split_stretched_clock_nets``, which the routing stage
now calls at the same point (after global routing, before its repairs).
Its lines:

.. code-block:: text

   clock split: clknet_1_0__leaf_clock_write_tap_6 takes 39.6 ps of wire delay; 5 of its 14 leaf buffers (clkbuf_leaf_22_clock_write_tap_6, clkbuf_leaf_20_clock_write_tap_6, clkbuf_leaf_19_clock_write_tap_6, clkbuf_leaf_18_clock_write_tap_6, clkbuf_leaf_17_clock_write_tap_6) move to clkbuf_split_1 at (149.1, 13.9) um, their registers at 338.9 ps on average
   clock split: clkbuf_split_1 registers at 301.2 ps, those left on the net at 301.5 ps: 0 trims
   clock split: after trims, clkbuf_split_1 registers at 301.2 ps, those left on the net at 301.5 ps
   clock split: 1 nets split, 0 trims

No other net of the trees took more than 20 ps. ``check_placement`` passed.
On global-route parasitics after the split:

* the latest ``core_clk`` sink is ``u_table.entry[14].stored[13]`` at
  331.4 ps (355.0 ps before), and 29 sinks are later than 330 ps;
* worst func setup +3.2 ps (+23.4 ps before), into
  ``u_wr_path.crc_delta[3]``, one of the moved registers, from
  ``u_wr_path.syndrome[10]``; the stage's setup repair with its 30 ps margin
  follows at this point in the flow and was not run here;
* ``u_wr_path.in_data[228]``, which captures ``d2d_wr_data[228]`` through
  eight hold buffers that the clock stage added, reads +63.5 ps of setup.

Not seen here: the routed and extracted result. The next build from an
empty folder gives it.
