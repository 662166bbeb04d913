Runs eco-04 and eco-05: the ECO stage with estimated repairs, on route-03 and route-04
=====================================================================================

Both runs used the ECO stage of commit a1bb7d7 (unchanged up to b0a496c):
the shift pass, then one func round whose repairs time the nets that they
change from placement estimates under the extracted SPEF, then a detailed
route of the changed nets only.

Run eco-04 (route-03, stopped)
------------------------------

The func round on build/ect4 (route-03's database and the shift pass of
the session before, 4 threads) repaired to +9.6 ps setup and +5.0 ps hold
in its own view and gave 681 nets to the router. Its first pass ended with
6,045 violations after 15 minutes on 4 threads. It was stopped by its
process id in the second pass, so that run route-04 had the cores; it has
no routed result.

Run eco-05 (route-04, `make views`, 14 threads)
-----------------------------------------------

Shift pass: the mgmt chain trim added 3 chain buffers (21 in all, worst
offset 17.8 ps expected) and hold repair 48 buffers::

  eco shift: before: setup 5880.8 ps on 0 endpoints, tns 0.0 ps, hold -40.7 ps on 22 endpoints, 59 slew and 0 capacitance violations
  eco shift: after repair: setup 5880.8 ps on 0 endpoints, tns 0.0 ps, hold 3.1 ps on 0 endpoints, 59 slew and 0 capacitance violations
  eco shift: 90 nets lose their wires

Func round 1::

  eco func1: before: setup -25.3 ps on 37 endpoints, tns -356.0 ps, hold -14.3 ps on 4 endpoints, 59 slew and 0 capacitance violations
  eco func1: clock slew: clkbuf_3_7_0_clock_read_tap_6 (56.1 ps at the typical corner) moved to its 15 loads' centre at 148.0 69.0
  eco func1: clock slew: clkbuf_3_3_0_clock_read_tap_6 (61.1 ps at the typical corner) moved to its 22 loads' centre at 148.0 2.0
  eco func1: clock slew: clock_entry_13_gate_8_1_cell (60.6 ps at the typical corner), 1 of 7 loads behind a new clock buffer at 177.0 12.0
  eco func1: slew round 1: 2 nets over the limit, 2 changed
  eco func1: after repair: setup 10.1 ps on 0 endpoints, tns 0.0 ps, hold 5.1 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func1: 106 cells added, 60 resized, 2 moved
  eco func1: 375 nets lose their wires

The detailed route of those 375 nets did not converge:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Course
     - Minutes
   * - 1
     - stopped with DRT-1231 at ``u_table.entry[12].stored[31]``'s SE pin,
       on a net that kept its wires; its cell's 4 signal nets lost theirs
     - 14
   * - 2
     - 7,433 and 3,667 violations in passes 0 and 1, then DRT-1231 at
       ``u_wr_path.in_data[262]``'s SE pin (the same pin as in run eco-03)
     - 21
   * - 3
     - 7,694, 3,893, 3,774, 3,693, then 3,692 from the fourth pass to the
       24th: 1,743 Short, 1,258 Lef58EolKeepOut, 271 Metal Spacing, 196
       Lef58SpacingEndOfLine, 171 Lef58CutSpacingTable, 28 Cut Short, 25
       Recheck, most of them on the new nets (``net18314`` to ``net18380``)
       against kept wires, 144 against VDD or VSS
     - 21
   * - 4
     - the 1,741 nets that attempt 3's report named lost their wires: 15,702,
       4,487 and 4,100 violations in passes 0 to 2, the course of attempt 3.
       Stopped by its process id
     - 10

So the route of only the changed nets failed as in run eco-03, where 447
violations stayed from the fourth pass to the 64th. Why the router leaves
violations between new and kept wires untouched was not traced. The stage
of commit e277d8b now takes the wires off every signal net except the
clock nets and routes them all from their guides, as runs eco-01 (51
minutes, 0 violations) and route-04 (37 minutes, 0 violations) did; the
clock nets keep their wires, since new clock wires move the arrivals.
