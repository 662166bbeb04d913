Release 1.0
===========

Release 1.0 is run eco-01's layout at commit b15b733 (RTL frozen at
9a17b81). Its sign-off is run signoff-02, which ``make signoff
SIGNOFF_ARGS=--record`` gave in the main checkout at that commit, with the
pending list of that time, rather than in a fresh clone. The build folder
came from the same commits through the stage input lists, so no stage
reran. The views stage, the sign-off run and the own checks took 55
minutes from 15:52 UTC, on 14 threads.

::

  check_views: PASS
  SIGNOFF FAIL ect (not signed off): 20 passed; failed: crossings, routing, drc, lvs, sdc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same layout: the clock report with 0 misses
(insertion 348.4 ps), the floorplan check (50.8%), utilization (60.6%), the
scan shift through 16 chains of at most 945 flops, the read latency (5
cycles) and the four-state reset check. ``runs/signoff.csv`` holds the
run's figures.

After that run, the configuration gained the scan ports' func budget and a
crossing entry for ``scan_out[0]``, and a crossings run then passed. The
release run below used that configuration on the same build.

``signoff run signoff/ect.toml --release`` on the same build took 39
minutes from 16:55 UTC, into its own folder. With the release bars, the
open items count as failures::

  SIGNOFF FAIL ect (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Crossings, sdc and record passed in it, with the other checks as in run
signoff-02.

What stays open is listed in ``signoff/pending`` and in the release notes:
func and shift slack, slew on 2 pins at the slow corner and 18 at the fast
corner, clock-pin slew at the typical corner, and DRC, LVS and the routing
rules, which fail because the ECO stage wrote its database after
extraction had re-encoded the wires.
