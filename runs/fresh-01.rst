Run fresh-01: one make call from an empty build folder stops in the last ECO step
==================================================================================

``make signoff`` in a fresh clone of commit c71bfd7, with an empty
``build/`` folder, on 14 threads, started at 07:54 UTC. It is the first
single make call from synthesis towards a verdict. Release 1.2 had been
assembled over three make calls on a kept route (runs clean-01, clean-03 and
clean-04). This run stopped after 2.5 hours in the last ECO step, so it
gave no views, no sign-off verdict and no own check. Its logs are not kept
in the repository, and the figures below are those that its report gave.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis, floorplan, placement, scan, clock tree
     - 08:09
     - as in run clean-01 (not compared byte for byte)
   * - global route with repair
     - 08:21
     -
   * - detailed route
     - 08:44
     - 0 violations; 21,074 violations after the first iteration and 30,655 after the next, against 21,052 and 30,639 in run clean-01, so the route differs from release 1.2's
   * - ECO shift pass
     - 08:47
     - 256 cells added, shift hold +8.0 ps in the repair's view
   * - ECO func round 1
     - 09:14
     - after its route: setup +0.8 ps, hold -0.2 ps on 1 endpoint
   * - ECO func round 2
     - 09:43
     - after its route: setup -16.3 ps on 7 endpoints, TNS -45.7 ps, hold -0.8 ps
   * - ECO func round 3 with shift hold
     - 10:13
     - after its route: setup -7.5 ps on 1 endpoint, shift hold +6.2 ps
   * - threshold step
     - 10:17
     - 23 swaps, setup +10.2 ps, hold +6.4 ps
   * - last step (insertion)
     - 10:25
     - stopped, make exit status 2

The last step's lines::

  eco insertion find: latest sink u_table.entry[40].stored[30]$_DFF_P_/CLK at 346.9 ps, target 340 ps (62 s)
  eco insertion edit: clock_trim_4901_cell taken off ahead of clock_entry_40_gate_6_0_cell, net clock_trim_1789 loses its wires (76 s)
  [ERROR DRT-1231] Pin u_table.entry\[106\].stored\[12\]$_DFF_P_/SE does not have access point
  Error: eco_insertion.tcl, 339 DRT-1231

Causes
------

The detailed router stopped on a pin of a net that the step had not
touched. The func rounds recover from DRT-1231 by taking the wires off the
nets of that pin's cell and routing again, but the last step had no such
recovery. Note that the latest sink, 346.9 ps, already met the insertion
limit of 350 ps before the step acted on its target of 340 ps.

The ECO rounds lost ground. Each round takes the wires off about 75,000
signal and trunk nets and routes them again from their guides, so every
round's route is a new draw, and the next round always started from the
last one. Round 2 took a routed +0.8 ps to -16.3 ps, and round 3 ended at
-7.5 ps, which only the threshold step brought back. Nothing in the stage
compared a round with its input.

The clock-pin slew mend again printed an edit that did not happen
(``clock_entry_13_gate_8_1_cell (60.6 ps at the typical corner), 1 of 7
loads behind a new clock buffer at 177.0 12.0``), and the final netlist of
every earlier build holds no ``eco_clock`` cell (design review row E1).

Fixes
-----

The fixes are in the flow of commits 9abfb3f and 456d23c. Run fresh-03 records what the second gave.

- ``flow/eco_route.tcl`` holds the DRT-1231 recovery as one procedure,
  which the func rounds and the last step both call.
- Each routed round is extracted and timed in func and shift, and its
  clock-pin slew is measured at the typical corner, in sessions of their own
  (``flow/eco_round_result.sh``). The next round starts from the better of
  the round and its input by the worst of func setup, func hold and shift
  hold, and a round that ends worse than its input is reported as such
  (``flow/eco_pick.py``). Once the choice has setup of at least 0 ps, hold of
  at least +2 ps in both modes and no clock driver over the slew target of
  56 ps, the rounds that are left are not run. The threshold step works on
  the final choice.
- The clock-pin slew mend takes the load pins from the names that the
  database holds, and fails when ``insert_buffer`` leaves a load on its old
  net. It sizes an entry gate copy up rather than putting a buffer behind
  it, since such a buffer makes the latest sink later. It leaves a buffer
  that clocks port registers in place (design review row E4). The signal slew
  mend, the useful skew step, the mgmt delay trim and every sizing now check
  that their edit took place.
- The useful skew step keeps a delayed flop at or below 335 ps at the slow
  corner, so that it no longer makes the latest sink (run clean-04's was a
  delayed ``u_table.head`` flop at 339.2 ps), and bounds its step by the hold
  slack at SI as well as at D (design review row E3).
