Run fresh-02: stopped in placement to take the review's fixes
==============================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9abfb3f beside the lock, with an empty build folder
(``/var/cache/ect-fresh02-build``), on 14 threads, started at 11:46 UTC. It
was stopped by its process id after 12 minutes, in placement, because the
check of the ECO changes (*Design review*, rows K1 to K8) found three serious
faults in the stage that this build would have run about two hours later.
Row K2 could have kept a round with a hold miss that the threshold step
cannot repair, as run fresh-01's figures show. Nothing of this run was
judged, and run fresh-03 took its place at commit 456d23c.
