Run eco-11: shift hold buffers kept off short func paths
========================================================

Run clean-02 missed func setup by 4.3 ps because round 3's shift hold
session put a hold buffer on ``d2d_wr_valid``, the start of a func path
with little slack, which that session does not time (*Run clean-02*,
section Cause). The ECO stage now hands the shift hold session a list of
those nets:

* The func round that precedes the session lists every net on the worst
  path to each endpoint whose func setup slack at the slow corner is under
  50 ps in its own view, which is about what a BUFx2_ASAP7_75t_R hold
  buffer costs there (44.3 ps in run clean-02). It writes them to
  ``6_eco_func3_critical.txt``.
* The shift hold session marks those nets don't-touch for its hold repair,
  releases them after it, and stops with an error if the repair changed
  the pins of any of them.

Run
---

Round 3 and the threshold step again, on run clean-02's database after
round 2 (``6_eco_func2.odb``, its extraction and its clock-slew list
copied into a folder of their own), in a clone of commit 476d21d with the
change in ``flow/eco.tcl``, on 14 threads, the same commands that make
runs, from 19:55 to 20:59 UTC. Rounds 1 and 2 were not run again. The committed script differs from the one that ran only in that it also accepts an empty list. Its shift hold session, run at commit cee2ccc on the same database on 4 threads and stopped by its process id once the nets had lost their wires, repeated the lines below up to the route (1,288 nets protected, 138 cells added, 276 nets to route).

The func round repeated run clean-02's round 3 line for line, and listed
1,288 nets. The shift hold session then repaired shift hold from +0.4 ps
to the 8 ps margin with 138 buffers, as in run clean-02, but with none on
a listed net::

  eco func3: 1288 nets on func setup paths under 50 ps listed (364 s)
  eco func3 shift hold: 1288 nets of short func setup paths protected (166 s)
  eco func3 shift hold: after repair: ... hold 8.0 ps on 0 endpoints ...
  eco func3 shift hold: 138 cells added, 0 resized, 0 moved (190 s)
  eco func3 shift hold: 0 violations after detailed route, attempt 1 (2836 s)
  eco vt find: before: setup 9.0 ps on 0 endpoints, tns 0.0 ps, hold 3.6 ps on 0 endpoints (143 s)
  eco vt find: 3 cells to swap to a lower threshold, nothing else changed (175 s)

``signoff run signoff/ect.toml --only slack -D build=build/ect --out
build/signoff-slack`` on the result::

  PASS  slack        45 of 45 items passed, 242 s
  figures: period_ns=0.909 setup_slack_ns=0.012015 hold_slack_ns=0.003599

.. list-table::
   :header-rows: 1

   * - Item
     - clean-02
     - eco-11
   * - Func setup after round 3's route, in the ECO's view
     - -22.3 ps, 7 endpoints
     - +9.0 ps
   * - Threshold swaps, setup after them
     - 6, -4.8 ps
     - 3, +12.0 ps
   * - Sign-off func setup, slow, typical, fast
     - -4.3, +95.1, +151.0 ps
     - +12.0, +115.1, +165.0 ps
   * - Sign-off func hold, slow, typical, fast
     - +19.2, +15.9, +5.3 ps
     - +18.1, +15.3, +3.6 ps
   * - Sign-off shift hold, slow, typical, fast
     - +8.6, +15.4, +4.6 ps
     - +10.2, +14.7, +3.6 ps

The worst func setup path at the slow corner is now
``u_flow.head_read_address[1]`` to ``u_table.head[0]``, and
``d2d_wr_valid`` into ``u_flow.write_gate_enable`` has +115.1 ps at the
typical corner against +95.1 ps. The worst hold at the fast corner, in
both modes, is ``u_ingress.line[156]`` into the write data of
``u_buffer.ram[2]``, whose view asks for 50 ps of hold.

.. image:: pictures/eco-11.png
   :width: 100%

Note that this picture does not show the routed layout. It is the stage picture that ``flow/picture.tcl``
drew of the database: the die, the placed cells as one fill, the macros and the supply straps, and no wire. The
pictures of runs eco-01, eco-06 to eco-11, route-03, route-04 and clean-02 are one and the same 13,784-byte image.
``make layout-picture`` (``scripts/layout_picture.tcl``) draws the routed layout with its regions and trunk.

Checks
------

The check that the hold repair left the listed nets alone was seen to
fail on a bad input: a copy of the script that cleared the don't-touch
mark instead of setting it, run as the same shift hold session, stopped
with ``eco: hold repair changed 1 protected nets``.

What was not run
----------------

Only round 3 and the threshold step ran with the change, and only the
timing check of sign-off. No views, no full sign-off run and no own
checks ran on this result, which is a probe and not a release. A build
from synthesis at the commit that carries the change has not been run:
with run clean-01's route it takes about 4.5 hours from the ECO stage to
a verdict. The hold margin at the fast corner fell from 5.3 to 3.6 ps.
