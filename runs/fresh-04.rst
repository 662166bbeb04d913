Run fresh-04: stopped in placement to take the threshold trial
==============================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f58bde8 beside the lock, with an empty build folder
(``/var/cache/ect-fresh04-build``), on 14 threads, started at 16:29 UTC. It
was stopped by its process id at 16:38 UTC, in placement, because a find
session of the threshold step on run fresh-03's first round showed that the
ECO rounds of this commit would run two more times for setup that the
threshold step closes by itself::

  eco vt find: before: setup -38.6 ps on 11 endpoints, tns -242.9 ps, hold 1.9 ps on 0 endpoints (143 s)
  eco vt find: after, in the repair's view: setup 10.1 ps on 0 endpoints, tns 0.0 ps, hold 1.9 ps on 0 endpoints (199 s)
  eco vt find: 48 cells to swap to a lower threshold, nothing else changed (199 s)

Each further round takes about 75 minutes on this machine, so with three
rounds the build could not reach a verdict inside one working period.
Commit 428a784 tries the threshold step on a round choice that misses only
setup and ends the rounds when the swaps would close it (run fresh-05).
Nothing of this run was judged. Its floorplan database equals run
fresh-03's byte for byte (``cmp``).
