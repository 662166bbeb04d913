Run fresh-15: release 1.4's build with the restitch fix, to the insertion limit
===============================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 090d05c beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh15-build``), on 14 threads, started at 02:57 UTC on
2026-12-31. Its flow, RTL and constraints are those of commit 179d42a, as
in run fresh-14, whose build folder did not survive. Nothing was kept from
another build. The probes below ran beside it on one to three threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 03:01
     - as in run fresh-13
   * - placement and scan
     - 03:09
     - the farthest fenced capture register 10.1 um from its pin; setup +1.0 ps after the placement's repair, ideal clocks
   * - clock tree
     - 03:14
     - ``scan restitch: no input pin outside the chains changed its net``; setup -12.3 ps (tns -18.2 ps), hold +8.6 ps with placement parasitics
   * - route: pin access, global route with two repairs
     - 03:27
     - overflow 0; +23.4 ps of setup (tns 0.0 ps) and hold +0.1 ps at global route, as in run fresh-14
   * - route: detailed route
     - 04:09
     - 0 violations
   * - ECO shift pass, with both extractions
     - 04:16
     - shift hold from -41.9 ps on 246 endpoints to +8.0 ps in the repair's view, 1,025 cells added; clock-pin slew 47.4 ps at the typical corner, no driver over the 56 ps target
   * - ECO func round 1
     - 05:20
     - before: func setup -59.6 ps on 66 endpoints (tns -1,209.8 ps), hold -7.2 ps; 13 flops behind 12 skew buffers, 97 cells added; routed 0 violations: func setup -50.3 ps (tns -1,121.3 ps), hold -1.7 ps in both modes, clock-pin slew 47.6 ps
   * - ECO func round 2
     - 06:07
     - 5 flops behind 4 skew buffers, 148 cells added; routed 0 violations: func setup -48.8 ps (tns -900.3 ps), hold +4.0 ps in both modes, clock-pin slew 48.3 ps; the threshold trial read +10.1 ps with hold +4.0 ps, margins met, so round 3 did not run
   * - threshold step: find, func, shift
     - 06:13
     - 281 swaps; func setup +10.1 ps on 0 endpoints, func and shift hold +4.0 ps
   * - latest-sink step
     - 06:24
     - stopped: ``eco insertion: latest sink u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 368.3 ps, over the limit of 350 ps``; make ended with status 1 and no GDS, views or sign-off run

::

  eco pick 1: round 1 routed: func setup -50.3 ps (tns -1121.3), func hold -1.7 ps, shift hold -1.7 ps, clock-pin slew 47.6 ps with 0 clock drivers over the target
  eco pick 2: round 2 routed: func setup -48.8 ps (tns -900.3), func hold +4.0 ps, shift hold +4.0 ps, clock-pin slew 48.3 ps with 0 clock drivers over the target
  eco pick 2: with the threshold swaps, round 2 reads func setup +10.1 ps and func hold +4.0 ps in the repair's view; margins met
  eco round 3: not run, since round 2 met the margins
  eco insertion find: latest sink u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 368.3 ps, target 340 ps
  eco insertion find: 0 trims to take off
  eco insertion func: after: setup 10.1 ps on 0 endpoints, hold 4.0 ps on 0 endpoints
  Error: eco_insertion.tcl, 340 eco insertion: latest sink u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 368.3 ps, over the limit of 350 ps

Where the late sinks come from
------------------------------

23 ``core_clk`` register clock pins arrive later than 350 ps at the slow
corner (late arrival, extracted), all behind three leaf buffers of the
write region's tap 6: ``clkbuf_leaf_17``, ``_18`` and ``_19_clock_write_tap_6``
(7, 8 and 8 registers of ``u_wr_path``). The step trims only the buffer
ahead of an entry gate, so it left them alone. A probe timed the path to
``u_wr_path.mc_wr_data[237]`` on the routed database before the ECO
(372.9 ps) and on the step's database (368.3 ps): the ECO did not cause it.
Of the 368.3 ps, 36.8 ps is the wire from ``clkbuf_1_0__f_clock_write_tap_6``
(a BUFx12f at 139.4, 21.5 um, driving 14 leaf buffers and 45.0 fF) to
``clkbuf_leaf_17`` (153.3, 36.3 um), whose input slew is 116.6 ps, and
33.1 ps the wire from ``u_gate_write.icg`` to the first write spine
buffer (slew 107.0 ps). The leaf net carries about 45 um of wire, 37 um of
it on M5, and 4.8 kOhm in its extraction, one segment alone 899 Ohm. In run fresh-13, whose clock stage differed only in the
restitch, the latest sink was 336.5 ps. On the clock stage's database,
with the stage's own wire model (M5 for clock nets, placement estimates),
a probe read the same pin at 311.1 ps, with 27.7 fF on the leaf-driving
net and 36.3 ps through ``clkbuf_leaf_17``: the routed and extracted net
carries 62% more capacitance, and the pin arrives 61.8 ps later on the
routed database.

A probe on the step's database, outside the flow, drove the three
leaves from a new BUFx12f at (145.9, 28.5 um) on ``clknet_0_clock_write_tap_6``,
the net ahead of their driver, and timed the new and changed nets from
placement estimates with every other net extracted. Their 23 registers
then clocked at 295.2 to 303.2 ps (from 362.2 to 368.3 ps), but setup into
seven ``u_wr_path.in_data`` registers, which capture ``d2d_wr_data``, fell
by about 60 ps to as low as -46.3 ps (``in_data[228]``, +14.9 ps before),
``crc_delta[3]`` to -22.7 ps, and hold from ``in_data[228]`` to -8.8 ps.
Ten of the 23 are port registers (nine ``in_data`` and
``mc_wr_data[237]``). Sign-off's port skew reads ``mc_wr_data[237]`` at
342.4 ps against a mean of 286.8 ps and a limit of 45.45 ps, so those
registers must clock about 10 ps earlier in its terms, while
``in_data[228]`` has only +14.9 ps of setup: the window between the two
is narrow, and the split overshoots it by far.

No fix for this is in the flow yet. The cause lies in the clock stage or
its route, so a fix needs a build from the clock stage on; none was made
or tried in this run.

Where the setup stood before the ECO
------------------------------------

A probe timed func on the routed database with the shift pass's
extraction: -60.2 ps on 59 endpoints (tns -1,135.3 ps), the worst path from
``u_flow.head_read_address[1]`` through four buffers (one of them driving
109 loads of the table's read multiplexer, 90.4 fF) to ``u_table.head[5]``,
as in run fresh-13. The three fenced ports' worst paths had +37.0
(``mc_rd_valid``), +14.3 (``d2d_rd_credit``) and +30.6 ps
(``d2d_wr_valid``). After the shift pass they read -25.9, -32.5 and
-28.8 ps at round 1's route: its hold repair, which times shift alone, had
put two BUFx2 cells at each of the three ports (``hold18130``,
``hold18131`` on ``mc_rd_valid``, none of them in the routed database).
The threshold step closed them, with the rest, at +10.1 ps.

Commit b758b51 holds the nets of short func setup paths untouched in the
shift pass, as the shifthold sessions already did. A trial of the changed
shift pass on this build's routed database, in a folder of its own and
outside the build: 1,863 nets protected, one endpoint left
(``u_flow.read_enable_q`` from ``mc_rd_valid``, -3.7 ps, +45.2 ps in func)
took a BUFx2 at its data pin, shift hold +7.2 ps; func on the result's
extraction: the ports' worst paths +23.6, +14.5 and +30.7 ps,
``read_enable_q`` +19.1 ps, worst -59.6 ps, tns -1,120.1 ps.

Function of the layout: sign-off on the step's database
-------------------------------------------------------

The step's database, ``6_eco_insertion.odb``, holds the final netlist:
the step found no trim, so it changed nothing after the threshold step. In
a separate clone of commit 090d05c, with that database as ``6_final.odb``,
its DEF written by ``write_def``, the GDS and netlist views of
``flow/final.tcl``, and ``signoff/pending`` cut to the
``log_pop_on_mgmt_reset`` row, ``signoff run signoff/ect.toml --out`` a
folder of its own gave::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  crossings    9 of 9 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  sdc          22 of 22 items passed
  FAIL  clocks       10 of 13 items passed
          fail port_skew/func/SS/core_clk: 0.055623 ns (at most 0.04545), u_wr_path.mc_wr_data[237]$_DFF_P_/CLK at 0.3424, mean 0.2868; 10 of 2432 port registers over
          fail port_skew/func/TT/core_clk: 0.054032 ns (at most 0.04545), ... 10 of 2432 port registers over
          fail port_skew/func/FF/core_clk: 0.052479 ns (at most 0.04545), ... 10 of 2432 port registers over
  FAIL  record       19 of 20 items passed
          fail excepted_endpoints: 646, recorded as 610 (within 0.02)
  figures: ... synth_cells=61985 ... cell_area_um2=12294 ... power_mw=127.11 ... setup_slack_ns=0.010065 hold_slack_ns=0.003997 ...
  SIGNOFF FAIL ect (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks failure comes from the same late leaves: ten port registers
behind them (``u_wr_path.in_data`` and ``mc_wr_data[237]``) lie up to 55.6 ps from the mean arrival of the
port registers at the slow corner, against the limit of 45.45 ps. The
record failure compares with ``runs/signoff.csv``, which holds release
1.3's figures; the probe ran without ``--record``, which a build's
``make signoff`` passes.

So the restitch fix of commit 179d42a mends the function failures of run
fresh-13 (equiv, rtl, gatesim, power, ir) and the crossing entry; a first
run with ``--only equiv,rtl,gatesim`` and the release 1.4 rows still in
``signoff/pending`` failed only with ``nothing fails under the pending
row``. This is a probe on a database that the flow stopped, not a
sign-off: the build has no ``6_final.odb``, the own checks did not run,
and the insertion delay and the port registers' skew are over their
limits.

Picture
-------

The step's database drawn by ``scripts/layout_picture.tcl``, with the ten
macros, the registers coloured by clock region and the clock trunk wires;
80,973 standard cells without fill, decap and taps:

.. image:: pictures/fresh-15-layout.png
   :width: 100%

What was not done
-----------------

Release 1.4 is not signed off: the build stopped at the latest-sink step
with 23 register clock pins over the 350 ps insertion limit, by up to
18.3 ps, and sign-off's clocks check fails on the same leaves' port
registers. No GDS, views, own checks or sign-off run came from the build
itself. A new build from an empty folder with commit b758b51 and a fix for
the late write-tap leaves takes about four hours here and did not fit in
the session.
