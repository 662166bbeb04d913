Run eco-08: the second func round, with useful skew
=================================================

The second func round of the ECO stage of commit fc1d62b, by
``flow/background.sh eco`` on 14 threads, on run eco-07's result and the
extraction of its route. The shift pass and the first round are run
eco-07's, adopted with ``make -t build/ect/6_eco_func1.odb``: the commit
changes nothing that they run, since the useful skew
(``flow/eco_skew.tcl``) acts only from the second round on. The stage's
lines::

  eco func2: before: setup -19.6 ps on 6 endpoints, tns -32.6 ps, hold -1.0 ps on 2 endpoints, 0 slew and 0 capacitance violations
  eco func2: clock slew: clock_entry_13_gate_8_1_cell (59.6 ps at the typical corner), 1 of 7 loads behind a new clock buffer at 177.0 12.0
  [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
  eco func2: skew pass 1: 5 flops behind 2 new clock buffers; setup -6.0 ps, hold -1.0 ps
  eco func2: skew pass 2: no flop qualifies
  [INFO RSZ-0040] Inserted 11 buffers.
  [INFO RSZ-0051] Resized 79 instances: 25 up, 0 up match, 0 down, 54 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 107 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 111 hold buffers.
  eco func2: after repair: setup -37.6 ps on 10 endpoints, tns -195.9 ps, hold 8.1 ps on 0 endpoints, 0 slew and 0 capacitance violations
  eco func2: 134 cells added, 65 resized, 0 moved
  eco func2: 74727 signal and trunk nets lose their wires
  eco func2: 0 violations after detailed route, attempt 1 (3119 s)
  eco func2: after: setup -6.2 ps on 1 endpoints, tns -6.2 ps, hold 0.8 ps on 0 endpoints, 0 slew and 0 capacitance violations

.. image:: pictures/eco-08.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

The skew pass put ``u_table.head[49]``, ``[54]`` and ``[55]`` behind
``eco_skew_1`` and ``u_table.head[50]`` and ``[51]`` behind ``eco_skew_2``,
one BUFx4f_ASAP7_75t_SL each, on the two leaf nets of
``clock_buffer_tap_8``. In the repairs' view that took the worst setup
slack from -19.6 to -6.0 ps. The setup repair then stopped on a path from
the input ``d2d_wr_valid`` that its estimate put at -37.6 ps after it had
touched a load of that net (the net's 139.2 ps are the estimate with
doubled resistance; the route before and after puts no miss there). The
hold repair, with its 8 ps margin, added 111 buffers.

The detailed route converged in one attempt, in 46 minutes: 35,043,
4,052, 2,720, 121, 22, 1, 1 and 0 violations. 785.8 mm of wire and 927,628
vias; 15,247 um2 at 61%. The stage's picture draws the placement and is
the same image as run eco-07's at its scale.

.. list-table::
   :header-rows: 1

   * - Figure, extracted by the stage
     - eco-07, routed
     - eco-08, the repairs' own view
     - eco-08, routed
   * - Func setup, slow
     - -19.6 ps, 6 endpoints, TNS -32.6 ps
     - -37.6 ps, 10 endpoints
     - -6.2 ps, 1 endpoint
   * - Func hold, fast
     - -1.0 ps, 2 endpoints
     - +8.1 ps
     - +0.8 ps
   * - Slew and capacitance violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

One endpoint is left: ``u_flow.head_read_address[0]`` to
``u_table.head[54]``, whose capture clock the skew buffer made 15.6 ps
later (274.5 to 290.1 ps with the early derate). The path still loses
185.2 ps in an OA211x2 at the far end of the net of ``place8170``
(BUFx12f_ASAP7_75t_SL, 101.8 ps), which spreads the address bit over the
table. The tightest hold is 0.8 ps at a data input of ``u_buffer.ram[5]``.

Sign-off timing on this layout
------------------------------

``signoff run signoff/ect.toml --only slack,clocks,electrical -D
build=build/ect-eco08 --out build/signoff-eco08-timing`` on a copy of this
run's database, at commit 36540e9::

  PASS  electrical   13 of 13 items passed, 286 s
  OPEN  slack        42 of 45 items passed, 287 s
          fail setup/func/SS: -0.006179 ns (at least 0), u_flow.head_read_address[0]$_SDFF_PP0_/QN to u_table.head[54]$_DFFE_PP_/D; 1 of 27540 endpoints miss, by 0.006179 ns in all
          fail removal/shift/FF: -0.001458 ns (at least 0), core_rst_n to u_core_reset_sync.stages[1]$_DFF_PN1_/SETN; 2 of 4 endpoints miss, by 0.002781 ns in all
          fail hold/shift/FF: -0.005945 ns (at least 0), mc_rd_data[210] to u_ingress.line[210]$_DFF_P_/D; 17 of 27538 endpoints miss, by 0.05094 ns in all
  FAIL  clocks       13 of 14 items passed, 1580 s
          fail pending/*: nothing fails under the pending row ect:clocks: remove the row
  figures: period_ns=0.909 setup_slack_ns=-0.006179 hold_slack_ns=-0.005945

(The pending reasons that the tool prints after each open item are cut.)
Setup agrees with the stage's extraction to the tenth of a ps. Every clock
pin now meets the 60 ps slew limit at the typical corner, and the row
``ect:clocks`` has nothing left under it.

Shift hold misses by 5.9 ps at the fast corner on 17 port paths, although
the shift pass had left 8 ps in its own view. A probe on this database
found the cause in the constraints: ``constraints/shift.sdc`` held scan_en
at 1 before it measured the scan_clk reference register, and a flow
session passes no clock edge through a clock gate whose SE is held, so it
took the mean over the ungated flops alone and chose
``u_flow.protocol_errors[0]`` as the reference. Sign-off times the gated
flops and chose a table register. With the reference measured before
scan_en is held, the probe chose ``u_table.entry[57].stored[44]`` and
read -6.2 ps at ``u_ingress.line[210]``, against +4.0 ps with the old
order and -5.9 ps in sign-off. Commit a30301a measures the reference first.
