Run fresh-07: a second make call from an empty build folder at 84d593d
======================================================================

``flow/background.sh signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 84d593d beside the lock, with a new, empty build folder
(``/var/cache/ect-fresh07-build``), on 14 threads, started at 22:28 UTC. It
repeats run fresh-06, the build of release 1.3, to see what a second build
of the same commit gives, since the detailed route has differed from build
to build before (run fresh-01 against run clean-01).

The run has not ended when this record is written; its result follows
below once it has.
