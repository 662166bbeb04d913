Run eco-07: the ECO on route-04 with the trunk routed again and wider margins
============================================================================

The ECO stage of commit f12c7b7 (shift pass and one func round), by
``flow/background.sh eco`` on 14 threads, on route-04. Against run eco-06
it changes four things, each from a figure of run eco-06 or signoff-05:

- the clock trunk nets, which carry the ``clock_trunk`` rule, lose their
  wires and are routed again with the signal nets: all 129 spacing markers
  of run signoff-05 lay between a kept trunk wire and a new one;
- the repairs estimate a changed net with twice the signal wire resistance:
  on run eco-06's result a net of 78 loads that its repair had added had
  35 ps of wire delay in the estimate from placement and 74 ps extracted;
- func setup and hold margins of 25 and 8 ps (10 and 5 before), since the
  route moved the worst path by 47.7 ps in run eco-06;
- a shift hold margin of 8 ps (3 before), since run signoff-05 read -3.0 ps
  in shift at the fast corner after the func round's route.

The stage's lines::

  eco shift: before: setup 5880.8 ps on 0 endpoints, tns 0.0 ps, hold -40.7 ps on 22 endpoints, 59 slew and 0 capacitance violations
  eco clock: +3 chain buffers, worst offset 17.8 ps expected
  [INFO RSZ-0046] Found 172 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 203 hold buffers.
  eco shift: after repair: setup 5880.8 ps on 0 endpoints, tns 0.0 ps, hold 8.0 ps on 0 endpoints, 59 slew and 0 capacitance violations
  eco func1: before: setup -25.3 ps on 38 endpoints, tns -365.2 ps, hold -26.2 ps on 25 endpoints, 59 slew and 0 capacitance violations
  [INFO RSZ-0040] Inserted 149 buffers.
  [INFO RSZ-0051] Resized 1164 instances: 175 up, 0 up match, 0 down, 989 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco func1: after repair: setup -42.8 ps on 11 endpoints, tns -231.2 ps, hold 8.0 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func1: 240 cells added, 1024 resized, 2 moved
  eco func1: 71843 signal and trunk nets lose their wires
  eco func1: 0 violations after detailed route, attempt 1 (3057 s)
  eco func1: after: setup -37.6 ps ... (run eco-06)
  eco func1: after: setup -19.6 ps on 6 endpoints, tns -32.6 ps, hold -1.0 ps on 2 endpoints, 0 slew and 0 capacitance violations

(The line marked run eco-06 is that run's, for comparison.)

.. image:: pictures/eco-07.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

The stage's picture draws the placement, and at its scale it is the same
image as run eco-06's; this run wrote no GDS, so there is no layout picture.

The detailed route converged in one attempt, in 43 minutes: 35,504, 3,817,
2,750, 98, 9, 7 and 0 violations, with no DRT-1231. 785.5 mm of wire and
925,979 vias; 15,235 um2 at 61%.

.. list-table::
   :header-rows: 1

   * - Figure, extracted by the stage
     - eco-06, routed
     - eco-07, the repairs' own view
     - eco-07, routed
   * - Func setup, slow
     - -37.6 ps, 28 endpoints, TNS -477.7 ps
     - -42.8 ps, 11 endpoints, TNS -231.2 ps
     - -19.6 ps, 6 endpoints, TNS -32.6 ps
   * - Func hold, fast
     - +1.6 ps
     - +8.0 ps
     - -1.0 ps, 2 endpoints
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The doubled resistance made the repairs' view pessimistic: each cell that
the repair resized or swapped to SLVT (989 swaps) lost its nets' extracted
wires to the estimate, so the view read -42.8 ps on an input path
(``d2d_wr_valid`` into ``u_flow.write_gate_enable``) that is not among the
misses once routed. The routed result is the best of the ECO runs so far:
18.0 ps better in setup than run eco-06, and 22 of its 28 failing endpoints
closed. The worst path is the table's read selection again:
``u_flow.head_read_address[0]`` through three buffers, the last a
BUFx12f at 96.9 ps, and an OA211x2 at 183.2 ps at the far end of its
net, to ``u_table.head[54]``. Hold misses by 1.0 ps at the fast corner on
two data inputs of ``u_buffer.ram[5]`` (50 ps of macro hold).

What run eco-06's record took for a capture clock 46 ps early is the
derate: ``u_flow.head_read_address[1]`` and ``u_table.head[0]`` both
have a late clock arrival of about 315 ps on run eco-06 (a probe on its
database), and the 5% early and late derate on the 300 ps of clock path
that the two do not share, less 11.5 ps of reconvergence credit, makes up
the 46 ps. The tree is balanced there; the paths that cross from one
region's spine to another's pay this on every cycle.

The stage ended with an error after its last step: ``flow/eco.tcl`` was
edited while the run read it, and the 270 bytes that the edit added past
the file's old end were read as commands (``invalid command name "X"``).
Every step of the committed script had run and written its files; make
then deleted ``6_final.odb``, which is a copy of ``6_eco_func1.odb``
written by the same step, and it was copied back. The edit (the second
round, commit fc1d62b) runs only in a round that this run does not have.

Router rules
------------

``signoff run signoff/ect.toml --only routing -D build=build/ect-eco07
--out build/signoff-eco07-routing`` on a copy of this run's database, at
commit fc1d62b (442 s)::

  FAIL  routing      6 of 7 items passed, 442 s
          fail pending/*: nothing fails under the pending row ect:routing: remove the row
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: wire_length_um=7.8553e+05

No marker is left: the 129 spacing markers of run signoff-05 are gone with
the trunk routed in the same session as the signal nets. The one failing
item is the pending row that run signoff-05's markers had needed. The note
says that the check holds the trunk nets to the technology LEF's spacing,
which widens with a wire's width; the markers of run signoff-05 broke that
rule, so the router of run eco-06 had held its new wires to a narrow
wire's spacing beside the kept wide ones.
