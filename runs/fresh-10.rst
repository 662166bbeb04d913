Run fresh-10: release 1.4's build with the clock stage's macro cut
==================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 4c4b989 beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh10-build``), on 14 threads, started at 04:11 UTC. It
is the third build of release 1.4 from an empty folder, after runs fresh-08
and fresh-09, and the first with the clock stage of run cts-20, which cuts a
tap slice that holds a macro at the macro's centre line.

The run is not one make run from start to end. At 06:14, ten minutes into
the ECO stage's first round, the make run was stopped (``flow/stop.sh
signoff``), the clone was moved on to commit afa876a, which changes only
``flow/eco.tcl`` (useful skew in every func round and no setup repair in
them, from trial run eco-14), a comment of the ``Makefile`` and documents,
and the same command was started again at 06:14:51. The stage input lists
then reported ``eco.inputs changed``, ``insertion.inputs changed`` and
``views.inputs changed``, so make redid the ECO stage from its shift pass
and kept synthesis to detailed routing, whose inputs hold no changed file.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 04:15
     - 61,995 synthesized cells; the netlist equals run fresh-09's but for the source paths in its attributes
   * - placement and scan
     - 04:26
     - worst setup -6.3 ps after the placement's repair, ideal clocks; the floorplan, placement and scan databases equal run fresh-09's, byte for byte (``cmp``)
   * - clock tree
     - 04:35
     - 128 entry gates cloned into 1,424 copies by slice; 201 registers of 142 copies still more than 20 um from their copy, the farthest 36.1 um (run fresh-09: 191 of 143, 42.7 um)
   * - route: pin access, global route with two repairs
     - 05:10
     - overflow 0; setup -14.1 ps (tns -32.9 ps) and hold +0.1 ps at global route, the worst path from ``d2d_wr_valid`` to ``u_flow.write_gate_enable``
   * - route: detailed route
     - 06:04
     - 0 violations
   * - ECO, first start (commit 4c4b989)
     - stopped at 06:14
     - shift pass done; round 1 read func setup -64.4 ps on 64 endpoints before its repairs
   * - ECO shift pass, again, with both extractions
     - 06:19
     - shift hold from -49.6 ps on 442 endpoints to +8.0 ps in the repair's view, 1,227 cells added
   * - ECO func round 1, skew, hold, shift hold, route, result
     - 07:14
     - routed func setup -70.5 ps (tns -1,510.3 ps), func hold +0.3 ps, shift hold -0.5 ps, clock-pin slew 54.3 ps
   * - ECO func round 2
     - 07:53
     - routed func setup -63.4 ps (tns -1,199.5 ps), hold +4.5 ps in both modes, clock-pin slew 55.0 ps
   * - ECO func round 3
     - 08:26
     - routed func setup -61.6 ps (tns -1,192.0 ps), func hold +5.3 ps, shift hold +4.9 ps, clock-pin slew 55.1 ps; kept
   * - threshold step: find, func, shift
     - 08:31
     - 249 swaps; func setup -33.2 ps on 19 endpoints (tns -356.9 ps), func hold +5.3 ps, shift hold +4.9 ps
   * - latest-sink step
     - 08:37
     - no trim to take off; latest sink 345.2 ps against 350 ps; stopped on func setup, see the verdict

The clock stage's cut worked where run fresh-09 failed: before the first
round the slew session read 55.1 ps at the typical corner with no clock
driver over the 56 ps target, and no round went over it (fresh-09: 59.9 ps
before round 1 and 60.8 ps in the round that it kept, on an entry gate copy
round ``ram[3]``).

The rounds
----------

::

  eco func1: before: setup -64.4 ps on 64 endpoints, tns -1149.1 ps, hold -12.7 ps on 22 endpoints, 114 slew and 0 capacitance violations (102 s)
  eco func1: skew pass 1: 6 flops behind 6 new clock buffers; setup -40.0 ps, hold -7.2 ps (225 s)
  eco func1: after repair: setup -40.0 ps on 58 endpoints, tns -984.7 ps, hold 8.0 ps on 0 endpoints, 0 slew and 0 capacitance violations (236 s)
  eco pick 1: round 1 routed: func setup -70.5 ps (tns -1510.3), func hold +0.3 ps, shift hold -0.5 ps, clock-pin slew 54.3 ps with 0 clock drivers over the target
  eco func2: skew pass 1: 1 flops behind 1 new clock buffers; setup -70.5 ps, hold 0.3 ps (192 s)
  eco pick 2: round 2 routed: func setup -63.4 ps (tns -1199.5), func hold +4.5 ps, shift hold +4.5 ps, clock-pin slew 55.0 ps with 0 clock drivers over the target
  eco pick 2: with the threshold swaps, round 2 reads func setup -36.8 ps and func hold +4.5 ps in the repair's view; margins open
  eco func3: skew pass 1: 1 flops behind 1 new clock buffers; setup -63.4 ps, hold 4.5 ps (131 s)
  eco pick 3: round 3 routed: func setup -61.6 ps (tns -1192.0), func hold +5.3 ps, shift hold +4.9 ps, clock-pin slew 55.1 ps with 0 clock drivers over the target
  eco pick 3: with the threshold swaps, round 3 reads func setup -33.2 ps and func hold +5.3 ps in the repair's view; margins open

Round 1's useful skew took the routed -64.4 ps to -40.0 ps in the repair's
view, and its route, which draws every signal net again, read -70.5 ps: the
route cost 30.5 ps, where in trial run eco-14b on run fresh-09's shift pass
the same step gained (-22.0 ps in the view, -26.1 ps routed). Rounds 2 and 3
found one flop each for the skew and gained 7.1 and 1.8 ps in their routes.

Where the setup is lost
-----------------------

The worst path after the threshold step, in ``6_eco_vt_func.log``::

  u_syndrome[1].syndrome[13]$_DFF_P_/CLK  launch clock 310.1 ps
  ... locate logic, every cell SLVT ...
  _059803_/Y (OR5x1)            54.3
  place4783/Y (BUFx10)          32.4
  place4782/Y (BUFx12f)         57.0
  _059817_/Y (OR2x6)            99.8
  place4729/Y (BUFx24)          54.5
  place4728/Y (BUFx12f)         77.6
  ... AND3x1, BUFx6f, AO222x2 ...
  u_table.head[20]$_DFFE_PP_/D  arrival 1177.6 ps, capture clock 275.2 ps, slack -33.2 ps

The 19 endpoints left are nine ``u_table.head`` bits (-33.2 to -24.5 ps),
four ``u_flow`` registers of the write credits and gate enables (-26.5 to
-12.2 ps) and six ``u_table.result`` bits (-15.3 to -0.3 ps).

Probes on this run's databases, outside the flow (OpenROAD sessions of four
or eight threads reading the build folder), show where the path lost its
margin:

* The same path to ``u_table.head[20]`` read +4.8 ps at global route
  (``5_1_grt.odb`` with the global-route estimate) and -36.4 ps after
  detailed route (``5_route.odb`` with its extraction, the ECO's
  ``6_eco_shift.spef``). The data arrival grew by 43.0 ps, most of it on three
  long nets: ``place4782`` 46.4 to 56.0 ps, ``_059817_`` 84.5 to 106.9 ps
  and ``place4728`` 62.7 to 70.7 ps. Over the 3,349 nets that the global-route
  estimate puts above 10 fF, the extraction read 11% more capacitance (median
  ratio 1.13) and about the same resistance (median ratio 0.99), comparing
  the estimate's SPEF (``estimate_parasitics -global_routing -spef_file``)
  with the extraction net by net.
* Useful skew cannot move these captures. The nine ``u_table.head``
  flops have hold slack of 64 to 90 ps and launch paths with 16 to 76 ps of
  slack, so a step would help, but their late clock arrival is 320.6 to
  321.3 ps, and one step of 18 ps puts them over the skew step's ceiling of
  335 ps, which keeps room under the insertion limit of 350 ps for the later
  routes.

* The timing-driven placement weighted these nets little. Both of its
  timing-driven iterations in ``3_place.log`` read ``Timing-driven: worst
  slack -4.5e-09``, the slack that the resizer gives 49 input ports that
  drive nothing yet (33 ``reg_*`` bits that the register map leaves unread,
  with their -4,500 ps input delay, and the 16 ``scan_in`` ports, -400 ps).
  The placer scales each net's weight from the worst slack to its maximum of
  1.9, so a probe that repeated the placement on 8 threads with the placer's
  debug output found the worst real net at -95 ps weighted 1.16. Commit
  a51f7b8 takes those delays off for the placement; run fresh-11 is its
  build.

So the paths that fail are long nets of the locate logic between the read
region's syndrome registers and the buffer region's table, all SLVT, whose
routed delay exceeds the global-route estimate that the route stage repaired
against, and whose capture flops already clock late.

Picture
-------

The threshold step's database (``6_eco_vt.odb``), drawn by
``scripts/layout_picture.tcl`` (the script of ``make layout-picture``):

.. image:: pictures/fresh-10-threshold-layout.png
   :width: 100%

It holds 81,953 standard cells without fill, decap and taps (the picture
script's count: 149 trunk cells, 12,714 registers, 7,749 other clock cells
and 61,341 other cells) and 83,799 fill, decap and tap cells.

Verdict
-------

The make run stopped at 08:37, in the latest-sink step, before the views and
the sign-off run::

  eco insertion func: after: setup -33.2 ps on 19 endpoints, hold 5.3 ps on 0 endpoints (61 s)
  eco insertion func: latest sink u_recoder.d2d_rd_data[235]$_DFF_P_/CLK at 345.2 ps, limit 350 ps (61 s)
  Error: eco_insertion.tcl, 346 eco insertion: func setup misses (-33.2 ps)
  make: *** [Makefile:262: build/ect/6_final.odb] Error 1

No sign-off verdict was given, and release 1.4 is not signed off by this run.
Its best func setup, -33.2 ps after the threshold step, is 20.3 ps better
than run fresh-09's -53.5 ps, and hold and clock-pin slew met their margins.
