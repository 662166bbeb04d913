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
