Run fresh-11: release 1.4's build with the placement's net weights mended
=========================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a51f7b8 beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh11-build``), on 14 threads, started at 13:24:14 UTC on
2026-12-29. It is the fourth build of release 1.4 from an empty folder, and
the first whose timing-driven placement weights its nets from real slacks.

The change
----------

In run fresh-10 both timing-driven iterations of the placement read
``Timing-driven: worst slack -4.5e-09``. The resizer gives that slack to the
49 input ports that drive nothing at placement: the 33 ``reg_*`` bits that
the register map leaves unread (``reg_addr[1:0]`` and ``reg_wdata[31:1]``,
*Interface*, section Registers), with their -4,500 ps input delay, and the
16 ``scan_in`` ports, which the scan stage connects later, with -400 ps. No
path starts at them (``report_checks -from`` finds none), but the placer
scales every net's weight linearly from the worst slack, where a net takes
the maximum weight of 1.9, to the slack at its cut-off, where it takes 1. A
probe that repeated run fresh-10's placement on 8 threads with the placer's
debug output (``set_debug_level GPL timing 1``) found the worst real net, at
-95 ps, weighted 1.16.

Commit a51f7b8 takes the input delays off those ports in the placement
session before ``global_placement -timing_driven`` (``unset_input_delay``
with the port's clock) and fails if one of them still reads a negative
slack. On run fresh-10's floorplan the step reports ``input delays taken
off 49 input ports that drive nothing``; with the clock of the ``reg_*``
ports given wrongly as ``core_clk`` it stops with ``place: input
reg_addr[0] still reads slack -4500.000000 without a path``. CI's placement,
which is not timing-driven, does not run the step.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 13:27
     - the same netlist and floorplan as run fresh-10
   * - placement and scan
     - 13:33
     - both timing-driven iterations read a worst slack of -95.0 and -139.0 ps (run fresh-10: -4.5 ns); worst setup +0.1 ps after the placement's repair, ideal clocks (run fresh-10: -6.3 ps); 13,182 um2 of cells (13,231)
   * - clock tree
     - 13:38
     - setup -17.6 ps (tns -31.8 ps) and hold +8.0 ps with placement parasitics (run fresh-10: -32.0 ps, tns -110.9 ps); 151 registers of 117 entry gate copies more than 20 um from their copy, the farthest 33.4 um (201 of 142, 36.1 um)
   * - route: pin access, global route with two repairs
     - 13:54
     - overflow 0; setup -135.8 ps before the repairs, -65.7 ps after the first; +2.2 ps (tns 0.0 ps) and hold +0.2 ps at global route (run fresh-10: -14.1 ps, tns -32.9 ps); the worst path again from ``d2d_wr_valid`` to ``u_flow.write_gate_enable``
   * - route: detailed route
     - 14:21
     - 0 violations
   * - ECO shift pass, with both extractions
     - 14:25
     - shift hold from -49.7 ps on 208 endpoints to +8.0 ps in the repair's view, 999 cells added; clock-pin slew 49.5 ps at the typical corner, no driver over the 56 ps target
   * - ECO func round 1, skew, hold, shift hold, route, result
     - 14:57
     - before: func setup -37.7 ps on 51 endpoints (tns -727.3 ps), hold -8.5 ps (run fresh-10: -64.4 ps); 17 flops behind 12 skew buffers, -32.5 ps in the repair's view; routed -39.9 ps (tns -516.6 ps), hold +0.9 ps in both modes, clock-pin slew 50.9 ps; hold under the rounds' +2 ps margin, so no threshold trial
   * - ECO func round 2
     - 15:30
     - 3 flops behind 3 skew buffers, no gain in the repair's view; routed func setup -36.2 ps (tns -473.1 ps), hold +6.8 ps in both modes, clock-pin slew 50.2 ps; the threshold trial left -36.2 ps on 4 endpoints (tns -98.8 ps), margins open
   * - ECO func round 3
     - 16:07
     - no flop qualified for the skew; routed func setup -40.7 ps (tns -492.4 ps), worse than round 2, which is kept
   * - threshold step: find, func, shift
     - 16:13
     - 127 swaps; func setup -36.2 ps on 4 endpoints (tns -98.8 ps), func and shift hold +6.8 ps
   * - latest-sink step
     - 16:19
     - no trim to take off; latest sink ``u_table.result[28]`` at 332.4 ps against 350 ps; stopped on func setup, see the verdict

The mended weights moved every figure before the ECO: the placement met
setup with ideal clocks, the clock stage and global route lost less, and the
route entered the ECO at -37.7 ps on 51 endpoints against run fresh-10's
-64.4 ps on 64. The clock-pin slew stayed under 51 ps in every round.

The rounds
----------

::

  eco func1: skew pass 1: 12 flops behind 8 new clock buffers; setup -32.5 ps, hold 2.1 ps (170 s)
  eco func1: skew pass 2: 5 flops behind 4 new clock buffers; setup -32.5 ps, hold 2.1 ps (172 s)
  eco pick 1: round 1 routed: func setup -39.9 ps (tns -516.6), func hold +0.9 ps, shift hold +0.9 ps, clock-pin slew 50.9 ps with 0 clock drivers over the target
  eco pick 2: round 2 routed: func setup -36.2 ps (tns -473.1), func hold +6.8 ps, shift hold +6.8 ps, clock-pin slew 50.2 ps with 0 clock drivers over the target
  eco pick 2: with the threshold swaps, round 2 reads func setup -36.2 ps and func hold +6.8 ps in the repair's view; margins open
  eco pick 3: round 3 ends worse than its input (-40.7 ps against -36.2 ps, hold and slew met against met), so round 2 is kept

Where the setup is lost
-----------------------

The threshold step closed every path but four, from 36 endpoints to 4 and
from -473.1 to -98.8 ps of tns. A probe on its database and extraction
(``6_eco_vt.odb``, ``6_eco_vt.spef``, outside the flow) lists them, all
registers of ``u_flow`` on a leaf net of the ungated branch that capture
``d2d_wr_valid``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup (ps)
     - Hold (ps)
     - Late clock arrival (ps)
   * - ``u_flow.write_gate_enable``
     - -36.2
     - +54.3
     - 312.8
   * - ``u_flow.write_credits_q[5]``
     - -27.4
     - +50.8
     - 313.0
   * - ``u_flow.write_credits_q[3]``
     - -23.8
     - +58.2
     - 313.1
   * - ``u_flow.write_credits_q[7]``
     - -11.4
     - +48.2
     - 312.7

The worst path, in the round's threshold trial::

  314.8  clock network delay (the input budget's reference)
  480.0  input external delay
   81.7  d2d_wr_valid (in)
   42.8  wire1319/Y (BUFx12f_ASAP7_75t_SL)
  ...    nine more cells, every one SLVT
         u_flow.write_gate_enable$_SDFF_PP1_/D at 1161.7 ps, capture clock 266.9 ps early, slack -36.2 ps

The pin ``d2d_wr_valid`` lies on the south edge at x = 201.9 um, and the
first cell behind it, ``wire1319``, at (69.7, 1.1) um, next to the
registers at x = 59.5 um: the input crosses 132 um of wire driven only by
the sign-off constraints' driving cell, 81.7 ps in the extraction (62.3 ps at
global route). The placer's second timing-driven iteration, which keeps the
resizer's changes, had put ``wire1319`` on the net as a long-wire buffer
before the placement's port-buffer step, which leaves a port alone when
every load is a buffer; in ``3_place.odb`` the port drives ``wire1319``
alone, so no cell stands at the pin. These registers are
port registers, which the useful skew leaves alone, and their clock arrives
within 3 ps of the mean that the input budget counts from, so delaying them
would move them from the mean. Every cell on the path is already SLVT, so
the threshold step cannot shorten it. In run fresh-10 the same path read
-26.5 ps after the threshold step, behind nine ``u_table.head`` paths.

A probe on the same database, with placement parasitics for every net in
both cases (``estimate_parasitics -placement``, which reads the path at
-22.2 ps against the extraction's -36.2 ps), put a ``BUFx12f_ASAP7_75t_SL``
at the pin with ``insert_buffer``: the port's own net fell from 78.1 to
5.2 ps, but the buffer then drove the same 132 um (22.7 and 82.5 ps), and
the path gained 8.3 ps, to -13.9 ps; the three credit registers read -4.5,
-1.8 and +11.3 ps. A buffer at the pin alone therefore does not close it.
The wire itself has to shrink: the write credit and gate logic of
``u_flow`` placed nearer the pin, for example by a placement region, since
the pins are fixed by the integration's pin plan. That has not been made
or tried; it needs a build from the placement on.

Picture
-------

The threshold step's database (``6_eco_vt.odb``), drawn by
``scripts/layout_picture.tcl``:

.. image:: pictures/fresh-11-threshold-layout.png
   :width: 100%

It holds 80,905 standard cells without fill, decap and taps (the picture
script's count: 149 trunk cells, 12,714 registers, 7,577 other clock cells
and 60,465 other cells) and 84,089 fill, decap and tap cells.

Verdict
-------

The make run stopped at 16:19, in the latest-sink step, before the views and
the sign-off run, 2 hours and 55 minutes after it started::

  eco insertion func: latest sink u_table.result[28]$_DFF_P_/CLK at 332.4 ps, limit 350 ps (81 s)
  Error: eco_insertion.tcl, 346 eco insertion: func setup misses (-36.2 ps)
  make: *** [Makefile:262: build/ect/6_final.odb] Error 1

No sign-off verdict was given, and release 1.4 is not signed off by this run.
Against run fresh-10 its worst slack is 3.0 ps worse (-36.2 against -33.2
ps), on 4 endpoints instead of 19 and with 98.8 ps of tns instead of 356.9
ps; hold and clock-pin slew met their margins in both.
