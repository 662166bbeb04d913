Run fresh-13: release 1.4's build with the port fences and the new derates
==========================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d877019 beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh13-build``), on 14 threads, started at 01:32 UTC on
2026-12-30. It is the sixth build of release 1.4 from an empty folder: the
port fences of commit 5e58caa (run fresh-12) and global routing with M4
derated 0.05 and M6 not at all (commit d877019). Nothing was kept from
another build. CI run ci-27 and, on a single thread, the probes below ran
beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - synthesis and floorplan
     - 01:36
     - the same floorplan as runs fresh-11 and fresh-12
   * - placement and scan
     - 01:49
     - the fences as in run fresh-12; the farthest fenced capture register 10.1 um from its pin; setup +1.0 ps after the placement's repair, ideal clocks
   * - clock tree
     - 01:54
     - the same database as run fresh-12's, byte for byte: setup -12.3 ps (tns -18.2 ps), hold +8.6 ps with placement parasitics
   * - route: pin access, global route with two repairs
     - 02:08
     - overflow 0; +21.1 ps of setup (tns 0.0 ps) and hold +0.0 ps at global route (run fresh-11: +2.2 ps), as the trial on run fresh-12's database read
   * - route: detailed route
     - 02:54
     - 0 violations
   * - ECO shift pass, with both extractions
     - 02:59
     - shift hold from -65.6 ps on 99 endpoints to +8.0 ps in the repair's view, 518 cells added, four more mgmt delay buffers; clock-pin slew 44.7 ps at the typical corner, no driver over the 56 ps target
   * - ECO func round 1, skew, hold, shift hold, route, result
     - 03:50
     - before: func setup -61.1 ps on 46 endpoints (tns -761.7 ps), hold -15.0 ps (run fresh-11: -37.7 ps on 51); 11 flops behind 11 skew buffers, -54.4 ps in the repair's view; routed -48.1 ps (tns -380.4 ps), hold +0.9 ps in both modes, clock-pin slew 47.8 ps; hold under the rounds' +2 ps margin, so no threshold trial
   * - ECO func round 2
     - 04:55
     - 2 flops behind 2 skew buffers; routed func setup -28.3 ps (tns -191.9 ps), hold +4.2 ps in both modes, clock-pin slew 47.2 ps; the threshold trial read +10.0 ps with hold +4.2 ps, margins met, so round 3 did not run
   * - threshold step: find, func, shift
     - 05:03
     - 115 swaps; func setup +10.0 ps on 0 endpoints, func and shift hold +4.2 ps
   * - latest-sink step
     - 05:06
     - no trim to take off; latest sink ``u_table.entry[89].stored[28]`` at 336.5 ps against 350 ps
   * - GDS and the slow and fast views side by side
     - 05:08
     - written
   * - sign-off run, with the own checks beside it
     - 05:27
     - ``SIGNOFF FAIL``, see The verdict; make ended with status 1

Where the setup stood before the ECO
------------------------------------

The route entered the ECO with none of the flow-control ports' paths among
the 46 failing endpoints. A probe on the shift pass's database and the first
round's extraction (``6_eco_shift.odb``, ``6_eco_func1.spef``, outside the
flow) lists them: 25 ``u_table.head`` bits (worst ``head[53]``, -61.1 ps),
and the write path's CRC and check registers (``u_wr_path.raw_crc_difference``,
``u_wr_path.raw_rs_check``, ``u_recoder.crc_delta``, worst -22.6 ps). The
worst path starts at ``u_flow.head_read_address[1]``, whose net fans out
through four SLVT buffers to 86 loads of the table's read multiplexer (117.5
and 108.7 ps on two of them), and then passes eight RVT cells and one SLVT
cell to ``u_table.head[53]``. After round 1 the same path read -48.1 ps with
the same cells.

The rounds
----------

::

  eco pick 1: round 1 routed: func setup -48.1 ps (tns -380.4), func hold +0.9 ps, shift hold +0.9 ps, clock-pin slew 47.8 ps with 0 clock drivers over the target
  eco pick 2: round 2 routed: func setup -28.3 ps (tns -191.9), func hold +4.2 ps, shift hold +4.2 ps, clock-pin slew 47.2 ps with 0 clock drivers over the target
  eco pick 2: with the threshold swaps, round 2 reads func setup +10.0 ps and func hold +4.2 ps in the repair's view; margins met
  eco round 3: not run, since round 2 met the margins
  eco vt find: 115 cells to swap to a lower threshold, nothing else changed (112 s)

The verdict
-----------

::

  PASS  bench        14 of 14 items passed, 103 s
  FAIL  crossings    7 of 9 items passed, 96 s
  PASS  electrical   13 of 13 items passed, 170 s
  PASS  slack        45 of 45 items passed, 174 s
  FAIL  equiv        5 of 6 items passed, 220 s
          fail registers: 2 of 12716 registers' next states differ from the synthesised netlist: u_table.head[53], u_table.result[53]
  FAIL  rtl          4 of 6 items passed, 307 s
  ERROR power        0 of 1 items passed, 336 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: read tag 20 (sent in cycle 222): d2d_rd_tag expected 20, seen 00
  ERROR ir           0 of 1 items passed, 336 s
  FAIL  gatesim      9 of 18 items passed, 367 s
  PASS  drc          3 of 3 items passed, 481 s
  PASS  sdc          22 of 22 items passed, 948 s
  figures: ... setup_slack_ns=0.010014 hold_slack_ns=0.004208 ... cell_area_um2=12275 ...
  SIGNOFF FAIL ect (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, electrical rules, DRC, LVS and routing passed: func setup +10.0 ps
and hold +4.2 ps in sign-off's figures. The own checks passed but one:
insertion 336.5 ps (slow) and 226.2 ps (fast), skew 59.7 and 47.9 ps,
trunk spread 21.9 and 25.4 ps, 2,412 port registers within 30.2 and 21.7 ps
of the mean, gated share 99.0%, SLVT share 13.5% (10,855 of 80,133 cells),
the floorplan check, 61.0% utilization, the scan shift and the four-state
reset; ``read_latency`` failed with ``ERROR tag 85, expected a5``, bit 5 of
the tag, from the same cause. ``--record`` wrote the figures to the clone's
``runs/signoff.csv``, which is not committed, since the run did not sign
off; that file keeps release 1.3's figures.

The cause
---------

The equivalence failure, the RTL failure, every gate-level test (``d2d_rd_tag``
read 20 as 00, hex) and the read latency check (a5 read as 85) all come
from bit 5 of the tag. A probe listed the cells of the cones of
``u_table.head[53]`` and ``u_table.result[53]`` in each stage's database.
They match from the placement to the scan stage, and the clock stage
changed one connection: the input of ``wire10125``, a BUFx6f that the
placement's repair had put on the output of ``u_flow.located_tag[5]``, went
from that flop's QN net (``_012068_``) to another flop's (``_012067_``).
``located_tag[5]`` was the last flop of a scan chain, and ``wire10125``
drove both the tag logic and the path to that chain's ``scan_out``. The
clock stage's restitch, which reorders each chain by clock net, looked for
"the buffer input that the old last flop drives toward scan_out" by
walking back from the port through buffers to the first net that a flop
drives, and moved that buffer's input to the new last flop, and the tag
logic with it. In run fresh-06, whose equivalence passed, the rule met no
such shared buffer.

Commit 179d42a walks back only through buffers whose output serves the
path alone, moves the pin at the first shared net, and fails if any input
pin other than SI changed its net or if the moved pin's cell drives
anything but buffers toward its port. On this build's scan database, the
fixed clock stage reported ``scan restitch: no input pin outside the chains
changed its net``, read the same setup and hold (-12.3 and +8.6 ps), and
its cones of the two registers match the scan stage's; with the old rule
(``ECT_RESTITCH_BREAK=1``) it stopped with ``scan restitch: wire10125/A now
also drives _057715_/A`` and ``1 connections outside the chains changed``.

``crossings`` failed on a stale entry: the one for ``scan_out[0]`` named
``u_reg_port.held_addr[4]``, the last flop of the mgmt chain in release
1.3's layout, and this layout's chain ends on ``held_addr[14]``. Commit
179d42a names the bus instead; ``signoff run --only crossings`` on this
build then passed, 9 of 9.

Picture
-------

The final database drawn by ``scripts/layout_picture.tcl``, with the
ten macros, the registers coloured by clock region and the clock trunk
wires; 80,715 standard cells without fill, decap and taps:

.. image:: pictures/fresh-13-layout.png
   :width: 100%

What was not done
-----------------

Release 1.4 is not signed off. No build from an empty folder has run with
commit 179d42a: one takes about four hours here (this one 3 hours and 55
minutes to the verdict), and it could not end within the session. The
fixed clock stage changes one connection of this build's, so its route,
ECO and verdict may differ, and have not been seen.
